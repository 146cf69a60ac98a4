# ----------------------------------------------------------------------------
# pdn.tcl  Slice power grid on M1 to M6
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps are the block's supply pins, where the top grid lands.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe  -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 2.7 um, twice the platform's density. Each rail reaches M5
# through via stacks of two or three cuts, and the rail current through those
# stacks set most of the drop at 5.4 um.
add_pdn_stripe  -grid slice -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe  -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The M5 straps of the core grid run on over the SRAMs and take their M4
# supply bars.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
