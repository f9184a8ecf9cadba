# ---------------------------------------------------------------
# byteclass.py  Byte-class partition of a pattern set
# ---------------------------------------------------------------

CLASSES = 16


class ClassError(ValueError):
    pass


def partition(byte_sets):
    """Split the 256 byte values into classes that every set respects.

    Bytes with the same membership in every set share a class.  Classes
    are numbered by their lowest byte value, so byte 0x00 is in class 0.
    Returns the class of each byte and the byte mask of each class.
    """
    signatures = {}
    for value in range(256):
        signature = tuple((mask >> value) & 1 for mask in byte_sets)
        signatures.setdefault(signature, []).append(value)

    if len(signatures) > CLASSES:
        raise ClassError(f"pattern set needs {len(signatures)} byte classes, "
                         f"the map holds {CLASSES}")

    members = sorted(signatures.values(), key=lambda values: values[0])
    class_of = [0] * 256
    masks = []
    for number, values in enumerate(members):
        for value in values:
            class_of[value] = number
        masks.append(sum(1 << value for value in values))
    return class_of, masks
