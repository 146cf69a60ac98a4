# ----------------------------------------------------------------------------
# pre_place.tcl  Test controls held out of timing-driven placement
# ----------------------------------------------------------------------------

# The timing-driven placer's rebuffering stopped with RSZ-2008 on the scan
# enable, which drives about 5,400 scan flops on both rails. The test
# controls are therefore left untouched through global placement and get
# their buffer trees from repair after it (scan.tcl releases them).
set_dont_touch [get_nets {scan_en test_mode}]
