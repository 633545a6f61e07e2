// Crossing registers of the window sweep, named as synthesis names them in the top

module shakuhachi (clk, ring_clk, d, q, map_out_next, map_out_n);
  input clk;
  input ring_clk;
  input d;
  output q;
  input map_out_next;
  output map_out_n;
  wire toggle_n;
  wire meta_n;
  wire sync_n;
  wire toggle;
  wire meta;

  SDFHx1_ASAP7_75t_R \u_ring.config_toggle$_DFFE_PP_  (.CLK(ring_clk),
    .QN(toggle_n),
    .D(d),
    .SE(1'b0),
    .SI(1'b0));
  INVx1_ASAP7_75t_R _1_ (.A(toggle_n),
    .Y(toggle));
  SDFHx1_ASAP7_75t_R \u_config.u_toggle_sync.meta$_DFF_P_  (.CLK(clk),
    .QN(meta_n),
    .D(toggle),
    .SE(1'b0),
    .SI(1'b0));
  INVx1_ASAP7_75t_R _2_ (.A(meta_n),
    .Y(meta));
  SDFHx1_ASAP7_75t_R \u_config.u_toggle_sync.q$_DFF_P_  (.CLK(clk),
    .QN(sync_n),
    .D(meta),
    .SE(1'b0),
    .SI(1'b0));
  DFFHQNx2_ASAP7_75t_R \u_config.in_order[0]$_DFFE_PP_  (.CLK(clk),
    .QN(q),
    .D(sync_n));
  SDFHx1_ASAP7_75t_R spare_c08_sdfh_2 (.CLK(clk),
    .QN(map_out_n),
    .D(map_out_next),
    .SE(1'b0),
    .SI(1'b0));
  SDFHx1_ASAP7_75t_R spare_c08_sdfh_4 (.CLK(clk),
    .SE(1'b0),
    .SI(1'b0));
endmodule
