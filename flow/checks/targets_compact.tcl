utilization {53.0 3.0}
ram_gap 2.0
channel 40.0
kilkee_pc {
  routing_layer TopMetal2
  pins {
    clk west  rst_n west  test_mode west  scan_en west
    {scan_in\[[01]\]} west  {scan_out\[[01]\]} west
    smp_* south  {scan_in\[[2-5]\]} south  {scan_out\[[2-5]\]} south
    res_* north  {scan_in\[[6-9]\]} north  {scan_out\[[6-9]\]} north
    clk_reg east  rst_reg_n east  reg_* east
  }
  lanes {u_lane0 MY u_lane1 R0 u_lane2 MX u_lane3 R180}
  rams {
    *u_window_ram0*  {orientation MX flush {west}}
    *u_window_ram1*  {orientation R0 flush {west}}
    *u_max_ram*      {orientation MX flush {west}}
    *u_fft_delay128* {orientation MX flush {}}
    *u_fft_delay64*  {orientation R0 flush {}}
  }
  spares {
    groups 23
    share {1.0 2.0}
    distance 300
    reference {u_dwell_control.overrun$_DFF_PN0_}
    mix {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1
      sg13g2_inv_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
      sg13g2_mux2_1 sg13g2_buf_2 sg13g2_tiehi sg13g2_tielo sg13g2_tielo sg13g2_tielo sg13g2_tielo}
  }
}
