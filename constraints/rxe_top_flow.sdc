# ---------------------------------------------------------------
# rxe_top_flow.sdc  rxe_top constraints for synthesis and layout
# ---------------------------------------------------------------

# Functional constraints with scan_en free, so that the layout flow times
# and repairs the functional and the shift paths in one session.
set rxe_scan_en_free 1
source [file join [file dirname [info script]] rxe_top_func.sdc]

# ===============================================================
# scan_en in the layout flow
# ===============================================================
# scan_en is held at 0 in the func mode and at 1 in the shift mode, so no
# sign-off mode times a path from it. It changes only between shift and
# capture, with every clock at the shift rate of 100 MHz (design
# specification, section 11). Left at the functional budget, its tree of
# about 6,600 pins, which starts about 700 ps late at the mean clock
# arrival, took the whole setup repair and crossed into pclk under the
# 1,111 ps crossing bound. It is bounded here by 40% of the shift period,
# as in the shift mode, and its hold check stays, so that the scan muxes
# still see hold repair. This constraint exists only in the layout flow;
# the scan shift simulation drives scan_en at the shift rate.
set_max_delay 4000 -from [get_ports scan_en]
