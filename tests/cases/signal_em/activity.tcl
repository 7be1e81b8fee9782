set "::so::activity(core_clk)" {3.2e+08 0.5}
set "::so::activity(q)" {2e+07 0.5}
set "::so::activity(u_driver.A)" {3.2e+08 0.5}
set "::so::activity(u_driver.X)" {3.2e+08 0.5}
set "::so::activity(r0.CLK)" {3.2e+08 0.5}
set "::so::activity(r0.Q)" {2e+07 0.5}
set "::so::activity(r1.CLK)" {3.2e+08 0.5}
set "::so::activity(r1.Q)" {2e+07 0.5}
foreach pin [get_pins *] { sta::set_power_pin_activity $pin {*}$::so::activity([get_full_name $pin]) }
