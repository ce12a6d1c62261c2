# Constraints as the flow reads them, shared by the stages from the clock tree on

# A name that matches nothing only warns in OpenSTA, so any warning while reading fails here.
proc read_constraints {} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_reported
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
  }
  read_sdc $::env(SDC)
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_reported ::sta::sta_warn
  if {[llength $::sdc_warnings]} {
    utl::error FLW 30 "The constraints warned: [join $::sdc_warnings {; }]"
  }

  # Scan enable and test mode stay free for repair, as in placement, and scan enable counts from the
  # register edge rather than from the port budget.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -from [get_ports test_mode]
  set_input_delay 0 {*}[at_mean_arrival clk] [get_ports scan_en]

  # Shift paths are live only with scan enable at 1, which is the shift mode at 10 ns, where sign-off
  # times them. Here they keep their hold check but get no setup repair at the functional period.
  set_false_path -setup -to [get_pins */SI]

  # Setup margin for the metal-only ECO of release 1.3, which puts a spare gate and its wires in front
  # of these registers after the freeze, when nothing can be resized. In a trial on r23's base the ECO
  # took 88.5 ps of setup slack from the offer register and 55.5 ps from WB's status bit 0, so they are
  # repaired here with 80 and 60 ps beyond the clock's 35 ps of setup uncertainty. A pin's uncertainty
  # takes the place of its clock's in OpenSTA. Sign-off reads the constraints without these margins.
  set_clock_uncertainty -setup 115 [get_pins u_prefetch.offer_fresh_reg/CLK]
  set_clock_uncertainty -setup 95 [get_pins {u_directory.wb_status[0]_reg/CLK u_directory.wb_status[1]_reg/CLK
    u_directory.wb_status[2]_reg/CLK}]
}
