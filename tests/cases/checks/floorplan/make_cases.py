# ---------------------------------------------------------------
# make_cases.py  Writes the bad floorplan DEFs for the self-test
# ---------------------------------------------------------------
# Run from the project root:
#   openroad -python -no_splash -exit tests/cases/checks/floorplan/make_cases.py

import os

import odb

HERE = os.path.dirname(os.path.abspath(__file__))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                   "platforms", "asap7", "lef")
DBU = 1000
ROW = 0.270
SITE = 0.054


def um(value):
    return int(round(value * DBU))


def new_block(db, name, width, height, margin):
    chip = odb.dbChip.create(db, db.getTech())
    block = odb.dbBlock.create(chip, name)
    block.setDefUnits(DBU)
    block.setDieArea(odb.Rect(0, 0, um(width), um(height)))
    site = None
    for lib in db.getLibs():
        site = site or lib.findSite("asap7sc7p5t")
    rows = int((height - 2 * margin) / ROW)
    sites = int((width - 2 * margin) / SITE)
    for index in range(rows):
        orient = "R0" if index % 2 == 0 else "MX"
        odb.dbRow.create(block, f"ROW_{index}", site, um(margin),
                         um(margin + index * ROW), orient, "HORIZONTAL", sites, um(SITE))
    return block


def place(block, db, master, name, x, y, orient="R0"):
    inst = odb.dbInst.create(block, db.findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("PLACED")
    return inst


def net(block, name):
    return block.findNet(name) or odb.dbNet.create(block, name)


def connect(block, inst, pin, name):
    inst.findITerm(pin).connect(net(block, name))


def port(block, db, name, direction, box):
    bterm = odb.dbBTerm.create(net(block, name), name)
    bterm.setIoType(direction)
    bpin = odb.dbBPin.create(bterm)
    odb.dbBox.create(bpin, db.getTech().findLayer("M5"), *[um(value) for value in box])
    bpin.setPlacementStatus("PLACED")


def scan_flop(block, db, name, x, y, scan_in, scan_out):
    flop = place(block, db, "SDFHx1_ASAP7_75t_R", name, x, y)
    connect(block, flop, "CLK", "clk")
    connect(block, flop, "SE", "scan_en")
    connect(block, flop, "SI", scan_in)
    connect(block, flop, "QN", scan_out)
    return flop


def write_def(block, name, description):
    path = os.path.join(HERE, name)
    odb.write_def(block, path)
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(banner(name, description) + text)


def banner(name, description):
    rule = "# " + "-" * 63 + "\n"
    return f"{rule}# {name}  {description}\n{rule}"


def read_kit(db, extra=()):
    for name in ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                 "fakeram_256x128.lef", "fakeram_256x64.lef"]:
        odb.read_lef(db, os.path.join(KIT, name))
    for path in extra:
        odb.read_lef(db, path)


# ---------------------------------------------------------------
# Engine: 3:1 outline, banks turned the wrong way, no halo cut from
# the rows, clk on the north edge, two chains, one flop off the chains
# ---------------------------------------------------------------

def engine_case():
    db = odb.dbDatabase.create()
    read_kit(db)
    block = new_block(db, "rxe_engine", 300.0, 100.0, 1.08)

    place(block, db, "fakeram_256x128", "u_forward/u_bank0/u_macro", 1.08, 15.0, "R0")
    place(block, db, "fakeram_256x128", "u_forward/u_bank1/u_macro", 60.0, 15.0, "R0")
    place(block, db, "fakeram_256x128", "u_reverse/u_bank0/u_macro", 120.0, 1.08, "MY")
    place(block, db, "fakeram_256x128", "u_reverse/u_bank1/u_macro", 150.0, 1.08, "R0")
    place(block, db, "fakeram_256x64", "u_history/u_macro", 200.0, 20.0, "MY")

    port(block, db, "clk", "INPUT", (100.0, 99.52, 100.024, 100.0))
    port(block, db, "scan_en", "INPUT", (101.0, 0.0, 101.024, 0.48))
    for index in range(2):
        port(block, db, f"scan_in[{index}]", "INPUT", (102.0 + index, 0.0, 102.024 + index, 0.48))
        port(block, db, f"scan_out[{index}]", "OUTPUT", (110.0 + index, 0.0, 110.024 + index, 0.48))

    scan_flop(block, db, "u_feed/beat_q[0]", 80.0, 30.0, "scan_in[0]", "chain0_a")
    scan_flop(block, db, "u_feed/beat_q[1]", 81.0, 30.0, "chain0_a", "scan_out[0]")
    scan_flop(block, db, "u_store/state_q[0]", 82.0, 30.0, "scan_in[1]", "scan_out[1]")
    scan_flop(block, db, "u_store/state_q[1]", 18.0, 40.0, "tie_low", "loose_q")

    write_def(block, "engine_bad.def", "Bad engine floorplan, from make_cases.py")


# ---------------------------------------------------------------
# Top: rectangular die with the notch open, a 30 um channel, u_engine2
# unmirrored, u_engine3 in the notch, ingress pins on the south edge,
# results above the notch, one chain that ends on a synchronizer
# ---------------------------------------------------------------

ABSTRACT = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rxe_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50.000 BY 80.000 ;
{pins}END rxe_engine
END LIBRARY
"""

ABSTRACT_PIN = """  PIN {name}
    DIRECTION {direction} ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT {x0:.3f} 0.000 {x1:.3f} 0.480 ;
    END
  END {name}
"""


def top_case():
    pins = []
    for index in range(4):
        for offset, (base, direction) in enumerate((("scan_in", "INPUT"),
                                                    ("scan_out", "OUTPUT"))):
            x = 10.0 + 8 * index + 4 * offset
            pins.append(ABSTRACT_PIN.format(name=f"{base}[{index}]", direction=direction,
                                            x0=x, x1=x + 0.024))
    abstract = os.path.join(HERE, "rxe_engine_abstract.lef")
    with open(abstract, "w") as handle:
        handle.write(banner("rxe_engine_abstract.lef",
                            "Engine stand-in for top_bad.def, from make_cases.py"))
        handle.write(ABSTRACT.format(pins="".join(pins)))

    db = odb.dbDatabase.create()
    read_kit(db, [abstract])
    block = new_block(db, "rxe_top", 232.0, 196.0, 1.08)

    engines = [place(block, db, "rxe_engine", "u_engine0", 2.0, 100.0, "R0"),
               place(block, db, "rxe_engine", "u_engine1", 62.0, 100.0, "R0"),
               place(block, db, "rxe_engine", "u_engine2", 120.0, 5.0, "R0"),
               place(block, db, "rxe_engine", "u_engine3", 175.0, 75.0, "MX")]

    port(block, db, "clk", "INPUT", (100.0, 0.0, 100.024, 0.48))
    port(block, db, "scan_en", "INPUT", (101.0, 0.0, 101.024, 0.48))
    port(block, db, "scan_in[0]", "INPUT", (102.0, 0.0, 102.024, 0.48))
    port(block, db, "scan_out[0]", "OUTPUT", (103.0, 0.0, 103.024, 0.48))
    port(block, db, "in_tvalid", "INPUT", (120.0, 0.0, 120.024, 0.48))
    port(block, db, "res_valid", "OUTPUT", (231.52, 150.0, 232.0, 150.024))

    scan_flop(block, db, "u_ingress/beat_q", 50.0, 50.0, "scan_in[0]", "to_engine")
    engines[0].findITerm("scan_in[0]").connect(net(block, "to_engine"))
    engines[0].findITerm("scan_out[0]").connect(net(block, "from_engine"))
    scan_flop(block, db, "u_table_load/u_go_sync/first_stage[0]", 60.0, 50.0,
              "from_engine", "scan_out[0]")
    place(block, db, "BUFx2_ASAP7_75t_R", "u_stray", 200.0, 180.0)

    write_def(block, "top_bad.def", "Bad top floorplan, from make_cases.py")


engine_case()
top_case()
