# ---------------------------------------------------------------
# rxe_top_flow.sdc  rxe_top constraints for synthesis and layout
# ---------------------------------------------------------------

# Functional constraints with scan_en free, so that the layout flow times
# and repairs the functional and the shift paths in one session.
set rxe_scan_en_free 1
source [file join [file dirname [info script]] rxe_top_func.sdc]
