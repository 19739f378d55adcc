VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lnk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;

COMPONENTS 21 ;
- gate_lane0.u_icg ICGx1_ASAP7_75t_R ;
- gate_lane1.u_icg ICGx1_ASAP7_75t_R ;
- gate_lane2.u_icg ICGx1_ASAP7_75t_R ;
- gate_lane3.u_icg ICGx1_ASAP7_75t_R ;
- gate_vlbuf.u_icg ICGx1_ASAP7_75t_R ;
- gate_txrp.u_icg ICGx1_ASAP7_75t_R ;
- ctrl0 DFFHQNx1_ASAP7_75t_SL ;
- ctrl1 DFFHQNx1_ASAP7_75t_SL ;
- ctrl2 DFFHQNx1_ASAP7_75t_SL ;
- ctrl3 DFFHQNx1_ASAP7_75t_SL ;
- ctrl4 DFFHQNx1_ASAP7_75t_SL ;
- ctrl5 DFFHQNx1_ASAP7_75t_SL ;
- chain1 BUFx2_ASAP7_75t_SL ;
- chain2 BUFx2_ASAP7_75t_SL ;
- chain3 BUFx2_ASAP7_75t_SL ;
- chain4 BUFx2_ASAP7_75t_SL ;
- chain5 BUFx2_ASAP7_75t_SL ;
- vlbuf_flop DFFHQNx1_ASAP7_75t_L ;
- txrp_flop DFFHQNx1_ASAP7_75t_L ;
- u_lane0 lnk_lane + FIXED ( 10000 5000 ) N ;
- u_lane1 lnk_lane + FIXED ( 86000 5000 ) N ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 24 ;
- core_clk ( PIN core_clk ) ( gate_lane0.u_icg CLK ) ( gate_lane1.u_icg CLK ) ( gate_lane2.u_icg CLK )
  ( gate_lane3.u_icg CLK ) ( gate_vlbuf.u_icg CLK ) ( gate_txrp.u_icg CLK ) ( ctrl0 CLK ) ( ctrl1 CLK )
  ( ctrl2 CLK ) ( ctrl3 CLK ) ( ctrl4 CLK ) ( ctrl5 CLK ) + USE CLOCK ;
- enable ( PIN enable ) ( gate_lane0.u_icg ENA ) ( gate_lane1.u_icg ENA ) ( gate_lane2.u_icg ENA )
  ( gate_lane3.u_icg ENA ) ( gate_vlbuf.u_icg ENA ) ( gate_txrp.u_icg ENA ) ;
- test_mode ( PIN test_mode ) ( gate_lane0.u_icg SE ) ( gate_lane1.u_icg SE ) ( gate_lane2.u_icg SE )
  ( gate_lane3.u_icg SE ) ( gate_vlbuf.u_icg SE ) ( gate_txrp.u_icg SE ) ;
- data_in ( PIN data_in ) ( ctrl0 D ) ( u_lane0 lane_in ) ;
- lane0_clk ( gate_lane0.u_icg GCLK ) ( u_lane0 core_clk ) + USE CLOCK ;
- lane1_clk ( gate_lane1.u_icg GCLK ) ( u_lane1 core_clk ) + USE CLOCK ;
- lane2_clk ( gate_lane2.u_icg GCLK ) + USE CLOCK ;
- lane3_clk ( gate_lane3.u_icg GCLK ) + USE CLOCK ;
- vlbuf_clk ( gate_vlbuf.u_icg GCLK ) ( vlbuf_flop CLK ) + USE CLOCK ;
- txrp_clk ( gate_txrp.u_icg GCLK ) ( txrp_flop CLK ) + USE CLOCK ;
- chain[0] ( ctrl0 QN ) ( chain1 A ) ;
- chain[1] ( chain1 Y ) ( chain2 A ) ;
- chain[2] ( chain2 Y ) ( chain3 A ) ;
- chain[3] ( chain3 Y ) ( chain4 A ) ;
- chain[4] ( chain4 Y ) ( chain5 A ) ;
- chain[5] ( chain5 Y ) ( ctrl1 D ) ;
- ctrl_q[0] ( ctrl1 QN ) ( ctrl2 D ) ;
- ctrl_q[1] ( ctrl2 QN ) ( ctrl3 D ) ;
- ctrl_q[2] ( ctrl3 QN ) ( ctrl4 D ) ;
- ctrl_q[3] ( ctrl4 QN ) ( ctrl5 D ) ;
- ctrl_q[4] ( ctrl5 QN ) ( vlbuf_flop D ) ;
- lane_q[0] ( u_lane0 lane_out ) ( u_lane1 lane_in ) ;
- lane_q[2] ( vlbuf_flop QN ) ( txrp_flop D ) ;
- data_out ( txrp_flop QN ) ( PIN data_out ) ;
END NETS

END DESIGN
