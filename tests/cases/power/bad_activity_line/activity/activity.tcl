set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(u_alias.u_way_0.u_macro.ren_in)" {3e+08 0.66}
set "::so::activity(u_alias.u_way_0.u_macro.wen_in)" {2e+08 0.28}
set "::so::activity(u_alias.u_way_0.u_macro.rclk)" {2e+09 0.5}
set "::so::activity(u_alias.u_way_0.u_macro.wclk)" {2e+09 0.5}
set "::so::activity(u_store.u_data_lo.u_macro.ren_in)" {3e+08 0.66}
set "::so::activity(u_store.u_data_lo.u_macro.wen_in)" {2e+08 0.28}
set "::so::activity(u_store.u_data_lo.u_macro.rclk)" {2e+09 0.5}
set "::so::activity(u_store.u_data_lo.u_macro.wclk)" {2e+09 0.5}
set "::so::activity(u_regfile.bypass_match\[0\]\[0\]$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_regfile.ready)" {0.5}
