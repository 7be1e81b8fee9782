set constraints [file dirname [file normalize [info script]]]
# the flow reads a copy of this file from its results folder, so fall back
# to the checkout's folder when the shared files are not beside it
if {![file exists [file join $constraints clocks.sdc]]} {
  set constraints [file normalize constraints]
}

set core_period 6.25
source [file join $constraints clocks.sdc]

# sign-off holds scan_en and test_mode low in this mode. The flow leaves both
# free, so that it buffers them and times the scan enable network.
if {[info exists ::HOLD_TEST_INPUTS]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # test_mode changes only while core_clk stands, so the flow bounds it by
  # the shift period rather than timing the whole reset network from it at
  # speed; sign-off holds it in every mode
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]

  # scan_en changes between shift and capture while core_clk runs at the
  # 40 ns shift period or stands, never at speed, so the flow bounds it by
  # the shift period instead of timing its tree against the core period
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en]
}

source [file join $constraints common.sdc]
