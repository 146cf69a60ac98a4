# ----------------------------------------------------------------------------
# keep.tcl  Module boundaries kept through flat synthesis
# ----------------------------------------------------------------------------

# The SystemVerilog frontend names each elaborated module after its instance
# path (pbm_evt$medora_pbm.u_evt), so both forms are matched.
foreach module $::env(SYNTH_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "=${module}" "=${module}\$*"
}
