# Hold repair exclusion

# Leave the registers of ctl_clk out of hold repair. With both corners in one
# session, ctl_clk takes the slow corner's latency up to its divider at the
# fast corner too, so paths into its registers show hold misses of up to
# 90 ps that a session of the fast corner alone does not have. The exclusion
# is reset before the constraints are written, and the clock report and
# sign-off judge these paths one corner at a time.
set ::fbc_control_registers [all_registers -clock ctl_clk]
if {![llength $::fbc_control_registers]} {
  utl::error FLW 975 "no register on ctl_clk"
}
set_false_path -hold -to $::fbc_control_registers
puts "hold repair: [llength $::fbc_control_registers] ctl_clk registers left out"
