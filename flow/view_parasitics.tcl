set top $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# The place and route tool's own extraction gave nets under 20 fF 3 to 11%
# more capacitance than OpenROAD's, which sign-off runs, and the views missed
# sign-off's port timing by up to 37 ps (run 16). The views are extracted
# here instead, in OpenROAD from the final DEF, as sign-off does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_nominal.spef

# The kit's extraction rules are nominal, so each corner's capacitance is
# scaled by its RC spread: 1.12 at slow, 0.88 at fast.
set nominal [open $views/${top}_nominal.spef]
set text [read $nominal]
close $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  if { ![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] } {
    error "views: the extraction has no C_UNIT of 1 PF to scale"
  }
  set spef [open $views/${top}_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
}
file delete $views/${top}_nominal.spef
puts "views: parasitics of slow and fast written to $views"
