Clock insertion delay and skew
------------------------------

.. code-block:: text

   Clock insertion delay and skew, mode func, corner ss_100C_1v60
   Parasitics build/rsc_fast/handoff/rsc_slow.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     3.409    3.683    3.528    0.274     3.084    3.332    3.192    0.248
   clk_pix  spares         84     3.422    3.577    3.493    0.155     3.096    3.236    3.160    0.140
   clk_pix  macros          6     3.498    3.585    3.550    0.087     3.165    3.244    3.212    0.079
   clk_pix  all          6908     3.409    3.683    3.528    0.274     3.084    3.332    3.192    0.248
   clk_fab  registers     598     1.973    2.111    2.058    0.138     1.785    1.910    1.862    0.124
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.973    2.111    2.058    0.138     1.785    1.910    1.862    0.124

   Clock insertion delay and skew, mode shift, corner ss_100C_1v60: the same as in mode func

   Clock insertion delay and skew, mode func, corner tt_025C_1v80
   Parasitics build/rsc_fast/handoff/rsc_typical.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.882    2.019    1.944    0.137     1.703    1.827    1.759    0.124
   clk_pix  spares         84     1.894    1.983    1.930    0.089     1.714    1.794    1.746    0.081
   clk_pix  macros          6     1.926    1.958    1.939    0.032     1.742    1.772    1.754    0.029
   clk_pix  all          6908     1.882    2.019    1.944    0.137     1.703    1.827    1.759    0.124
   clk_fab  registers     598     1.098    1.152    1.126    0.054     0.993    1.042    1.019    0.049
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.098    1.152    1.126    0.054     0.993    1.042    1.019    0.049

   Clock insertion delay and skew, mode shift, corner tt_025C_1v80: the same as in mode func

   Clock insertion delay and skew, mode func, corner ff_n40C_1v95
   Parasitics build/rsc_fast/handoff/rsc_fast.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.251    1.348    1.297    0.097     1.132    1.220    1.174    0.088
   clk_pix  spares         84     1.265    1.329    1.289    0.064     1.144    1.203    1.166    0.058
   clk_pix  macros          6     1.272    1.303    1.288    0.031     1.151    1.179    1.165    0.028
   clk_pix  all          6908     1.251    1.348    1.297    0.097     1.132    1.220    1.174    0.088
   clk_fab  registers     598     0.738    0.772    0.752    0.034     0.668    0.699    0.681    0.031
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.738    0.772    0.752    0.034     0.668    0.699    0.681    0.031

   Clock insertion delay and skew, mode shift, corner ff_n40C_1v95: the same as in mode func

Worst paths by class
--------------------

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_fast/timing/func/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15012       1.291       1.388
   Input to register                                           88       1.207       1.504
   Register to output                                          30       2.315       2.362
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       2.911       2.955
   SRAM address and data (into a macro's input pin)           258       5.510       5.810
   Reset recovery and removal                                3443       2.527       2.536

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42       2.981
   To s_* outputs                                               1       4.251
   From m_* inputs                                             36       1.207
   To m_* outputs                                              25       2.315

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode func, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_fast/timing/func/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15006       0.095       0.111
   Input to register                                           78       0.130       0.133
   Register to output                                          30       0.390       0.407
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       5.336       5.352
   SRAM address and data (into a macro's input pin)           258       0.316       0.337
   Reset recovery and removal                                3439       0.141       0.172

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.130
   To s_* outputs                                               1       0.420
   From m_* inputs                                             32       0.177
   To m_* outputs                                              25       0.390

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst setup paths by class, mode shift, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_fast/timing/shift/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15006      30.391      30.488
   Input to register                                           86      25.213      26.340
   Register to output                                          38      25.164      25.961
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      17.011      17.055
   SRAM address and data (into a macro's input pin)           252      34.610      34.910
   Reset recovery and removal                                3443      32.441      32.444

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42      31.004
   To s_* outputs                                               1      32.273
   From m_* inputs                                             36      30.307
   To m_* outputs                                              25      31.415

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode shift, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_fast/timing/shift/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15000       0.095       0.111
   Input to register                                           78       0.130       0.133
   Register to output                                          38       0.390       0.407
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      20.336      20.352
   SRAM address and data (into a macro's input pin)           252       0.316       0.337
   Reset recovery and removal                                   0           -           -

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.130
   To s_* outputs                                               1       0.420
   From m_* inputs                                             32       0.177
   To m_* outputs                                              25       0.390

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

Worst setup path of each class, func
------------------------------------

.. code-block:: text

   Register to register
   setup slack 1.291 ns, core.lanes[0].segment.gradient_y_size[0]$_DFF_P_/Q to core.lanes[0].segment.gradient[8]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.408    3.408   clock network delay (propagated)
          0.000    3.408 ^ core.lanes[0].segment.gradient_y_size[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.713    4.121 v core.lanes[0].segment.gradient_y_size[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.388    4.509 v core.lanes[0].segment._1222_/X (sky130_fd_sc_hd__and2_1)
          0.903    5.412 v core.lanes[0].segment._1224_/COUT (sky130_fd_sc_hd__fa_1)
          0.937    6.349 v core.lanes[0].segment._1225_/COUT (sky130_fd_sc_hd__fa_1)
          0.930    7.279 v core.lanes[0].segment._1226_/COUT (sky130_fd_sc_hd__fa_1)
          0.936    8.215 v core.lanes[0].segment._1227_/COUT (sky130_fd_sc_hd__fa_1)
          0.945    9.160 v core.lanes[0].segment._1228_/COUT (sky130_fd_sc_hd__fa_1)
          0.981   10.140 v core.lanes[0].segment._1229_/COUT (sky130_fd_sc_hd__fa_1)
          0.946   11.087 v core.lanes[0].segment._1232_/COUT (sky130_fd_sc_hd__fa_1)
          0.256   11.343 v core.lanes[0].segment._1233_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   11.343 v core.lanes[0].segment.gradient[8]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  11.343   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.084   13.084   clock network delay (propagated)
         -0.300   12.784   clock uncertainty
          0.291   13.075   clock reconvergence pessimism
                  13.075 ^ core.lanes[0].segment.gradient[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.441   12.634   library setup time
                  12.634   data required time
                   1.291   slack (MET)

   Input to register
   setup slack 1.207 ns, m_ready to core.output_unit.count[4]$_DFF_PP0_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.520    3.520   clock network delay (propagated)
          5.200    8.720 ^ input external delay
          0.115    8.835 ^ m_ready (in)
          0.255    9.090 ^ input10565/X (sky130_fd_sc_hd__buf_6)
          0.103    9.193 v rebuffer110/Y (sky130_fd_sc_hd__inv_12)
          0.341    9.534 ^ remap12105/Y (sky130_fd_sc_hd__a21boi_4)
          0.280    9.814 v remap12128/Y (sky130_fd_sc_hd__xnor2_1)
          0.212   10.026 ^ remap12441/Y (sky130_fd_sc_hd__nor2_1)
          0.230   10.255 v remap12442/Y (sky130_fd_sc_hd__nand2_1)
          0.248   10.503 ^ remap12856/Y (sky130_fd_sc_hd__a21oi_1)
          0.225   10.728 v remap13284/Y (sky130_fd_sc_hd__nand3_1)
          0.254   10.982 v core.output_unit._0757_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   10.982 v core.output_unit.count[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                  10.982   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.135   13.135   clock network delay (propagated)
         -0.300   12.835   clock uncertainty
          0.000   12.835   clock reconvergence pessimism
                  12.835 ^ core.output_unit.count[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.646   12.189   library setup time
                  12.189   data required time
                   1.207   slack (MET)

   Register to output
   output setup slack 2.315 ns, core.output_unit.m_tag[3]$_DFFE_PP_/Q to m_tag[3]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.443    3.443   clock network delay (propagated)
          0.000    3.443 ^ core.output_unit.m_tag[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_4)
          1.504    4.947 v core.output_unit.m_tag[3]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_4)
          0.288    5.235 ^ rebuffer1113/Y (sky130_fd_sc_hd__clkinv_2)
          0.188    5.424 v rebuffer1114/Y (sky130_fd_sc_hd__inv_4)
          0.281    5.704 v output10631/X (sky130_fd_sc_hd__buf_1)
          0.001    5.705 v m_tag[3] (out)
                   5.705   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.520   13.520   clock network delay (propagated)
         -0.300   13.220   clock uncertainty
          0.000   13.220   clock reconvergence pessimism
                  13.220 ^ config_registers.phases[7].horizontal_taps[1].coefficient[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -5.200    8.020   output external delay
                   8.020   data required time
                   2.315   slack (MET)

   Input to output
   No setup checks in this class.

   SRAM read (from a macro's clock pin)
   setup slack 2.911 ns, core.linebuf.buffers[4].sram.macro/dout0[22] to core.linebuf.read_registers[4].word[22]$_DFF_P_/D
          Delay     Time   Description
          5.000    5.000   clock clk_pix (fall edge)
          3.430    8.430   clock network delay (propagated)
          0.000    8.430 v core.linebuf.buffers[4].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.426    8.856 v core.linebuf.buffers[4].sram.macro/dout0[22] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.278    9.134 v rebuffer12499/X (sky130_fd_sc_hd__buf_2)
          0.216    9.351 ^ rebuffer8534/Y (sky130_fd_sc_hd__inv_6)
          0.196    9.546 v rebuffer9207/Y (sky130_fd_sc_hd__inv_8)
          0.046    9.592 v core.linebuf.read_registers[4].word[22]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   9.592   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.137   13.137   clock network delay (propagated)
         -0.300   12.837   clock uncertainty
          0.131   12.968   clock reconvergence pessimism
                  12.968 ^ core.linebuf.read_registers[4].word[22]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.464   12.503   library setup time
                  12.503   data required time
                   2.911   slack (MET)

   SRAM address and data (into a macro's input pin)
   setup slack 5.510 ns, core.linebuf.write_address[3]$_DFF_P_/Q to core.linebuf.buffers[5].sram.macro/addr0[3]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.645    3.645   clock network delay (propagated)
          0.000    3.645 ^ core.linebuf.write_address[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.750    4.396 v core.linebuf.write_address[3]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.290    4.685 ^ rebuffer2263/Y (sky130_fd_sc_hd__inv_2)
          0.280    4.966 v rebuffer2265/Y (sky130_fd_sc_hd__inv_2)
          0.307    5.273 ^ rebuffer2267/Y (sky130_fd_sc_hd__inv_2)
          0.178    5.451 v rebuffer2262/Y (sky130_fd_sc_hd__inv_1)
          0.382    5.834 v rebuffer9221/X (sky130_fd_sc_hd__buf_2)
          0.482    6.315 v core.linebuf.buffers[5].sram._050_/X (sky130_fd_sc_hd__a22o_1)
          0.259    6.575 ^ rebuffer9773/Y (sky130_fd_sc_hd__inv_4)
          0.240    6.814 v rebuffer9774/Y (sky130_fd_sc_hd__inv_4)
          0.274    7.088 ^ rebuffer3102/Y (sky130_fd_sc_hd__inv_6)
          0.246    7.334 v rebuffer3101/Y (sky130_fd_sc_hd__inv_1)
          0.002    7.336 v core.linebuf.buffers[5].sram.macro/addr0[3] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   7.336   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.155   13.155   clock network delay (propagated)
         -0.300   12.855   clock uncertainty
          0.094   12.949   clock reconvergence pessimism
                  12.949 ^ core.linebuf.buffers[5].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.103   12.846   library setup time
                  12.846   data required time
                   5.510   slack (MET)

   Reset recovery and removal
   recovery slack 2.527 ns, pix_reset.second_stage$_DFF_PN0_/Q to config_registers.templates[19].care[3]$_DFFE_PP0P_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.477    3.477   clock network delay (propagated)
          0.000    3.477 ^ pix_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.706    4.183 ^ pix_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
          0.349    4.532 ^ _4497_/X (sky130_fd_sc_hd__mux2_2)
          0.242    4.774 ^ load_slew13420/X (sky130_fd_sc_hd__buf_12)
          0.242    5.016 ^ load_slew11068/X (sky130_fd_sc_hd__buf_12)
          0.342    5.358 ^ rebuffer8361/X (sky130_fd_sc_hd__clkbuf_16)
          0.395    5.753 ^ load_slew13421/X (sky130_fd_sc_hd__buf_4)
          0.301    6.053 ^ rebuffer8298/X (sky130_fd_sc_hd__buf_12)
          0.297    6.350 ^ rebuffer8451/X (sky130_fd_sc_hd__buf_12)
          0.278    6.628 ^ rebuffer8129/X (sky130_fd_sc_hd__buf_12)
          0.308    6.936 ^ rebuffer8383/X (sky130_fd_sc_hd__buf_12)
          0.295    7.232 ^ load_slew10802/X (sky130_fd_sc_hd__buf_12)
          0.234    7.465 ^ rebuffer10366/X (sky130_fd_sc_hd__buf_8)
          0.227    7.692 ^ rebuffer8242/X (sky130_fd_sc_hd__buf_8)
          0.227    7.919 ^ rebuffer10344/X (sky130_fd_sc_hd__buf_8)
          0.253    8.173 ^ rebuffer8435/X (sky130_fd_sc_hd__buf_12)
          0.293    8.466 ^ load_slew13425/X (sky130_fd_sc_hd__buf_12)
          0.451    8.917 ^ rebuffer8305/X (sky130_fd_sc_hd__buf_4)
          0.474    9.391 ^ rebuffer8456/X (sky130_fd_sc_hd__buf_4)
          0.489    9.879 ^ rebuffer8436/X (sky130_fd_sc_hd__buf_4)
          0.497   10.376 ^ rebuffer8193/X (sky130_fd_sc_hd__buf_4)
          0.490   10.866 ^ rebuffer8221/X (sky130_fd_sc_hd__buf_4)
          0.003   10.869 ^ config_registers.templates[19].care[3]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                  10.869   data arrival time
         10.000   10.000   clock clk_pix (rise edge)
          3.217   13.217   clock network delay (propagated)
         -0.300   12.917   clock uncertainty
          0.130   13.047   clock reconvergence pessimism
                  13.047 ^ config_registers.templates[19].care[3]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.349   13.396   library recovery time
                  13.396   data required time
                   2.527   slack (MET)

Worst hold path of each class, func
-----------------------------------

.. code-block:: text

   Register to register
   hold slack 0.095 ns, core.lanes[0].segment.center_second[0]$_DFF_P_/Q to core.lanes[0].segment.center_third[0]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.175    1.175   clock network delay (propagated)
          0.000    1.175 ^ core.lanes[0].segment.center_second[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.197    1.372 ^ core.lanes[0].segment.center_second[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.372 ^ core.lanes[0].segment.center_third[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   1.372   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.322    1.322   clock network delay (propagated)
          0.050    1.372   clock uncertainty
         -0.054    1.317   clock reconvergence pessimism
                   1.317 ^ core.lanes[0].segment.center_third[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.040    1.277   library hold time
                   1.277   data required time
                   0.095   slack (MET)

   Input to register
   hold slack 0.130 ns, s_data[2] to input_fifo.stage_word[2]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.678    0.678   clock network delay (propagated)
          0.000    0.678 ^ input external delay
          0.041    0.720 ^ s_data[2] (in)
          0.093    0.812 ^ rebuffer8657/X (sky130_fd_sc_hd__buf_2)
          0.062    0.875 ^ hold13388/X (sky130_fd_sc_hd__buf_4)
          0.000    0.875 ^ input_fifo.stage_word[2]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.875   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.732    0.732   clock network delay (propagated)
          0.050    0.782   clock uncertainty
          0.000    0.782   clock reconvergence pessimism
                   0.782 ^ input_fifo.stage_word[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.037    0.745   library hold time
                   0.745   data required time
                   0.130   slack (MET)

   Register to output
   output hold slack 0.390 ns, core.output_unit.m_keep[1]$_DFFE_PP0P_/Q to m_keep[1]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.181    1.181   clock network delay (propagated)
          0.000    1.181 ^ core.output_unit.m_keep[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.243    1.424 v core.output_unit.m_keep[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.084    1.508 ^ rebuffer1103/Y (sky130_fd_sc_hd__clkinv_2)
          0.037    1.545 v rebuffer1104/Y (sky130_fd_sc_hd__inv_4)
          0.087    1.632 v output10626/X (sky130_fd_sc_hd__buf_1)
          0.000    1.633 v m_keep[1] (out)
                   1.633   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.192    1.192   clock network delay (propagated)
          0.050    1.242   clock uncertainty
          0.000    1.242   clock reconvergence pessimism
                   1.242 ^ config_registers.phases[3].horizontal_taps[2].coefficient[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.000    1.242   output external delay
                   1.242   data required time
                   0.390   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 5.336 ns, core.linebuf.buffers[3].sram.macro/dout0[16] to core.linebuf.read_registers[3].word[16]$_DFF_P_/D
          Delay     Time   Description
          5.000    5.000   clock clk_pix (fall edge)
          1.167    6.167   clock network delay (propagated)
          0.000    6.167 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.351    6.519 ^ core.linebuf.buffers[3].sram.macro/dout0[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.075    6.594 ^ rebuffer2134/X (sky130_fd_sc_hd__buf_2)
          0.001    6.595 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   6.595   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.282    1.282   clock network delay (propagated)
          0.050    1.332   clock uncertainty
         -0.033    1.299   clock reconvergence pessimism
                   1.299 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.041    1.258   library hold time
                   1.258   data required time
                   5.336   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.316 ns, core.linebuf.write_data[29]$_DFF_P_/Q to core.linebuf.buffers[0].sram.macro/din0[29]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.210    1.210   clock network delay (propagated)
          0.000    1.210 ^ core.linebuf.write_data[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
          0.203    1.413 ^ core.linebuf.write_data[29]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
          0.046    1.459 v rebuffer2585/Y (sky130_fd_sc_hd__inv_4)
          0.087    1.546 ^ rebuffer2590/Y (sky130_fd_sc_hd__inv_8)
          0.003    1.548 ^ core.linebuf.buffers[0].sram.macro/din0[29] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.548   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.331    1.331   clock network delay (propagated)
          0.050    1.381   clock uncertainty
         -0.092    1.288   clock reconvergence pessimism
                   1.288 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.233   library hold time
                   1.233   data required time
                   0.316   slack (MET)

   Reset recovery and removal
   removal slack 0.141 ns, fab_reset.second_stage$_DFF_PN0_/Q to input_fifo.s_ready$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.673    0.673   clock network delay (propagated)
          0.000    0.673 ^ fab_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.187    0.860 ^ fab_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.073    0.933 ^ input_fifo._0908_/X (sky130_fd_sc_hd__mux2_1)
          0.086    1.019 ^ load_slew13419/X (sky130_fd_sc_hd__buf_4)
          0.117    1.136 ^ hold13372/X (sky130_fd_sc_hd__buf_1)
          0.000    1.136 ^ input_fifo.s_ready$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                   1.136   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.758    0.758   clock network delay (propagated)
          0.050    0.808   clock uncertainty
         -0.021    0.786   clock reconvergence pessimism
                   0.786 ^ input_fifo.s_ready$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.209    0.995   library removal time
                   0.995   data required time
                   0.141   slack (MET)

Worst hold path of each class, shift
------------------------------------

.. code-block:: text

   Register to register
   hold slack 0.095 ns, core.lanes[0].segment.center_second[0]$_DFF_P_/Q to core.lanes[0].segment.center_third[0]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.175    1.175   clock network delay (propagated)
          0.000    1.175 ^ core.lanes[0].segment.center_second[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.197    1.372 ^ core.lanes[0].segment.center_second[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.372 ^ core.lanes[0].segment.center_third[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   1.372   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.322    1.322   clock network delay (propagated)
          0.050    1.372   clock uncertainty
         -0.054    1.317   clock reconvergence pessimism
                   1.317 ^ core.lanes[0].segment.center_third[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.040    1.277   library hold time
                   1.277   data required time
                   0.095   slack (MET)

   Input to register
   hold slack 0.130 ns, s_data[2] to input_fifo.stage_word[2]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.678    0.678   clock network delay (propagated)
          0.000    0.678 ^ input external delay
          0.041    0.720 ^ s_data[2] (in)
          0.093    0.812 ^ rebuffer8657/X (sky130_fd_sc_hd__buf_2)
          0.062    0.875 ^ hold13388/X (sky130_fd_sc_hd__buf_4)
          0.000    0.875 ^ input_fifo.stage_word[2]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.875   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.732    0.732   clock network delay (propagated)
          0.050    0.782   clock uncertainty
          0.000    0.782   clock reconvergence pessimism
                   0.782 ^ input_fifo.stage_word[2]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.037    0.745   library hold time
                   0.745   data required time
                   0.130   slack (MET)

   Register to output
   output hold slack 0.390 ns, core.output_unit.m_keep[1]$_DFFE_PP0P_/Q to m_keep[1]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.181    1.181   clock network delay (propagated)
          0.000    1.181 ^ core.output_unit.m_keep[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.243    1.424 v core.output_unit.m_keep[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.084    1.508 ^ rebuffer1103/Y (sky130_fd_sc_hd__clkinv_2)
          0.037    1.545 v rebuffer1104/Y (sky130_fd_sc_hd__inv_4)
          0.087    1.632 v output10626/X (sky130_fd_sc_hd__buf_1)
          0.000    1.633 v m_keep[1] (out)
                   1.633   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.192    1.192   clock network delay (propagated)
          0.050    1.242   clock uncertainty
          0.000    1.242   clock reconvergence pessimism
                   1.242 ^ config_registers.phases[3].horizontal_taps[2].coefficient[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.000    1.242   output external delay
                   1.242   data required time
                   0.390   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 20.336 ns, core.linebuf.buffers[3].sram.macro/dout0[16] to core.linebuf.read_registers[3].word[16]$_DFF_P_/D
          Delay     Time   Description
         20.000   20.000   clock clk_pix (fall edge)
          1.167   21.167   clock network delay (propagated)
          0.000   21.167 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.351   21.519 ^ core.linebuf.buffers[3].sram.macro/dout0[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.075   21.594 ^ rebuffer2134/X (sky130_fd_sc_hd__buf_2)
          0.001   21.595 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  21.595   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.282    1.282   clock network delay (propagated)
          0.050    1.332   clock uncertainty
         -0.033    1.299   clock reconvergence pessimism
                   1.299 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.041    1.258   library hold time
                   1.258   data required time
                  20.336   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.316 ns, core.linebuf.write_data[29]$_DFF_P_/Q to core.linebuf.buffers[0].sram.macro/din0[29]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.210    1.210   clock network delay (propagated)
          0.000    1.210 ^ core.linebuf.write_data[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
          0.203    1.413 ^ core.linebuf.write_data[29]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
          0.046    1.459 v rebuffer2585/Y (sky130_fd_sc_hd__inv_4)
          0.087    1.546 ^ rebuffer2590/Y (sky130_fd_sc_hd__inv_8)
          0.003    1.548 ^ core.linebuf.buffers[0].sram.macro/din0[29] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.548   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.331    1.331   clock network delay (propagated)
          0.050    1.381   clock uncertainty
         -0.092    1.288   clock reconvergence pessimism
                   1.288 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.233   library hold time
                   1.233   data required time
                   0.316   slack (MET)

   Reset recovery and removal
   No hold checks in this class.

Power
-----

.. code-block:: text

   Power, sign-off run build/signoff/rsc_fast, check status pass

   annotated: pass, 100 % (at least 95), of 152184 pins
   total: pass, 95.44 mW on the run test=workload, mode func, corner tt_025C_1v80
   period/clk_pix: pass, the workload test=workload runs clk_pix at 10 ns, and the mode func signs it off at 10 ns
   period/clk_fab: pass, the workload test=workload runs clk_fab at 11.111 ns, and the mode func signs it off at 11.111 ns

   power_mw: 95.44139974617373
   internal_power_mw: 32.556871039426845
   switching_power_mw: 14.777328677566897
   leakage_power_mw: 0.10719983743080246
   clock_power_mw: 10.728610603107924
   sequential_power_mw: 15.314811140470507
   combinational_power_mw: 9.99977805690773
   macro_power_mw: 59.39819994568825
   workload_ns: 529815.0
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

.. code-block:: text

   Static IR drop, sign-off run build/signoff/rsc_fast, check status pass

   drop/vccd1: pass, 0.049889 % (at most 2), 0.898 mV at core.linebuf.buffers[1].sram.macro (537.97, 240.91)
   drop/vssd1: pass, 0.049833 % (at most 2), 0.897 mV at core.linebuf.buffers[0].sram.macro (537.97, 1524.37)

   vccd1 at 1.800 V, worst drop on the grid 0.898 mV, 297851 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.898      0.0499     537.97    240.91  core.linebuf.buffers[1].sram.macro (vccd1, li1)
       0.842      0.0468    1397.25    240.91  core.linebuf.buffers[3].sram.macro (vccd1, li1)
       0.833      0.0463    2256.53    240.91  core.linebuf.buffers[5].sram.macro (vccd1, li1)
       0.622      0.0346     537.97   1524.37  core.linebuf.buffers[0].sram.macro (vccd1, li1)
       0.589      0.0327    1397.25   1524.37  core.linebuf.buffers[2].sram.macro (vccd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.127      0.0071     925.06   1014.56  DECAP_297 (VPWR, li1)
       0.127      0.0071     925.98   1014.56  clkbuf_leaf_15_clk_pix (VPWR, li1)
       0.124      0.0069     927.59   1014.56  DECAP_298 (VPWR, li1)
       0.119      0.0066    1444.86    976.48  DECAP_808 (VPWR, li1)
       0.119      0.0066     930.81   1014.56  FILLER_361_1979 (VPWR, li1)

   vssd1 at 0.000 V, worst drop on the grid 0.897 mV, 297851 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.897      0.0498     537.97   1524.37  core.linebuf.buffers[0].sram.macro (vssd1, li1)
       0.849      0.0472    1397.25   1524.37  core.linebuf.buffers[2].sram.macro (vssd1, li1)
       0.835      0.0464    2256.53   1524.37  core.linebuf.buffers[4].sram.macro (vssd1, li1)
       0.626      0.0348     537.97    240.91  core.linebuf.buffers[1].sram.macro (vssd1, li1)
       0.587      0.0326    1397.25    240.91  core.linebuf.buffers[3].sram.macro (vssd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.118      0.0066    2053.44   1017.28  DECAP_42736 (VGND, li1)
       0.118      0.0066    2055.05   1017.28  FILLER_362_4423 (VGND, li1)
       0.118      0.0066    2054.36   1017.28  clkbuf_6_19_0_clk_pix (VGND, li1)
       0.110      0.0061    1078.24    957.44  clkbuf_6_23__f_clk_pix (VGND, li1)
       0.108      0.0060    1588.84    598.40  clkbuf_leaf_2_clk_pix (VGND, li1)

DRC and LVS
-----------

.. code-block:: text

   DRC and LVS, sign-off run build/signoff/rsc_fast, verdict PASS

   DRC: pass, 2359.6 s
     drc_violations: 0
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 236 KLayout rules; markers in /var/cache/rsc-build/signoff/rsc_fast/drc
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
     note: density was not checked

   LVS: pass, 1414.1 s
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     gds/macros: pass, 0 macros differ from their own GDS files
     macro/sky130_sram_2kbyte_1rw1r_32x512_8: pass, 0 faults at the macro's edge
     opens: pass, 0 opens
     shorts: pass, 0 shorts
     cell_pins: pass, 0 LEF pins have no label in their cell's layout
     ports: pass, 0 port faults
     devices: pass, 0 devices or device layers are drawn outside the netlist's cells
     top/rsc: pass, compared 297851 instances, 40982 nets and 89 ports
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The placement density picture is ``build/rsc_fast/flow/reports/placement_density.png``.
