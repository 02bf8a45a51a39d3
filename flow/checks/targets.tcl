utilization {53.0 3.0}
ram_gap 2.0
channel 40.0
kilkee_lane {
  routing_layer Metal5
  pins {* east}
  rams {
    *u_ifft_delay128* {orientation R0 flush {west north}}
    *u_filter_ram*    {orientation R0 flush {west}}
    *u_ifft_delay64*  {orientation MX flush {west south}}
  }
}
kilkee_pc {
  routing_layer TopMetal2
  pins {
    clk south  smp_* south  rst_n south  test_mode south  scan_en south  scan_in* south
    res_* north  scan_out* north
    clk_reg east  rst_reg_n south  reg_* east
  }
  lanes {u_lane3 R0 u_lane2 MY u_lane1 R0 u_lane0 MY}
  rams {
    *u_window_ram0*  {orientation MX flush {south}}
    *u_window_ram1*  {orientation R0 flush {}}
    *u_fft_delay128* {orientation MX flush {}}
    *u_fft_delay64*  {orientation R0 flush {}}
    *u_max_ram*      {orientation MX flush {}}
  }
}
