Clock insertion delay and skew
------------------------------

.. code-block:: text

   Clock insertion delay and skew, mode func, corner ss_100C_1v60
   Parasitics build/rsc_narrow/handoff/rsc_slow.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6809     3.941    4.179    4.061    0.238     3.566    3.781    3.674    0.215
   clk_pix  spares         66     3.952    4.128    4.045    0.176     3.575    3.735    3.660    0.159
   clk_pix  macros          6     3.887    4.051    3.972    0.164     3.517    3.665    3.593    0.148
   clk_pix  all          6881     3.887    4.179    4.061    0.292     3.517    3.781    3.674    0.264
   clk_fab  registers     598     2.009    2.113    2.083    0.104     1.817    1.912    1.884    0.094
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     2.009    2.113    2.083    0.104     1.817    1.912    1.884    0.094

   Clock insertion delay and skew, mode shift, corner ss_100C_1v60: the same as in mode func

   Clock insertion delay and skew, mode func, corner tt_025C_1v80
   Parasitics build/rsc_narrow/handoff/rsc_typical.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6809     2.152    2.283    2.222    0.131     1.947    2.065    2.010    0.118
   clk_pix  spares         66     2.173    2.272    2.224    0.099     1.966    2.056    2.012    0.089
   clk_pix  macros          6     2.103    2.193    2.154    0.091     1.902    1.984    1.949    0.082
   clk_pix  all          6881     2.103    2.283    2.222    0.180     1.902    2.065    2.010    0.163
   clk_fab  registers     598     1.100    1.150    1.137    0.050     0.995    1.040    1.029    0.045
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.100    1.150    1.137    0.050     0.995    1.040    1.029    0.045

   Clock insertion delay and skew, mode shift, corner tt_025C_1v80: the same as in mode func

   Clock insertion delay and skew, mode func, corner ff_n40C_1v95
   Parasitics build/rsc_narrow/handoff/rsc_fast.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6809     1.425    1.518    1.475    0.092     1.290    1.373    1.334    0.084
   clk_pix  spares         66     1.449    1.512    1.480    0.063     1.311    1.368    1.339    0.057
   clk_pix  macros          6     1.386    1.445    1.422    0.059     1.254    1.307    1.286    0.053
   clk_pix  all          6881     1.386    1.518    1.475    0.132     1.254    1.373    1.334    0.119
   clk_fab  registers     598     0.733    0.767    0.756    0.033     0.664    0.694    0.684    0.030
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.733    0.767    0.756    0.033     0.664    0.694    0.684    0.030

   Clock insertion delay and skew, mode shift, corner ff_n40C_1v95: the same as in mode func

Worst paths by class
--------------------

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_narrow/timing/func/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     14991       1.645       1.736
   Input to register                                           88       1.718       1.983
   Register to output                                          30       3.414       3.588
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       3.301       3.445
   SRAM address and data (into a macro's input pin)           252       5.564       5.917
   Reset recovery and removal                                3440       3.321       3.345

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42       2.597
   To s_* outputs                                               1       4.244
   From m_* inputs                                             36       1.718
   To m_* outputs                                              25       3.547

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode func, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_narrow/timing/func/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     14991       0.104       0.111
   Input to register                                           72       0.065       0.118
   Register to output                                          30       0.341       0.362
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       5.678       5.682
   SRAM address and data (into a macro's input pin)           252       0.328       0.337
   Reset recovery and removal                                3436       0.141       0.234

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.103
   To s_* outputs                                               1       0.400
   From m_* inputs                                             26       0.181
   To m_* outputs                                              25       0.341

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst setup paths by class, mode shift, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_narrow/timing/shift/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     14985      29.775      29.866
   Input to register                                           86      24.990      26.431
   Register to output                                          38      26.007      26.422
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      16.930      17.075
   SRAM address and data (into a macro's input pin)           246      33.694      34.047
   Reset recovery and removal                                3440      32.775      32.801

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42      30.619
   To s_* outputs                                               1      32.266
   From m_* inputs                                             36      29.848
   To m_* outputs                                              25      31.677

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode shift, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_narrow/timing/shift/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     14985       0.104       0.111
   Input to register                                           72       0.065       0.118
   Register to output                                          38       0.341       0.362
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      20.178      20.182
   SRAM address and data (into a macro's input pin)           246       0.328       0.337
   Reset recovery and removal                                   0           -           -

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.103
   To s_* outputs                                               1       0.400
   From m_* inputs                                             26       0.181
   To m_* outputs                                              25       0.341

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

Worst setup path of each class, func
------------------------------------

.. code-block:: text

   Register to register
   setup slack 1.645 ns, core.lanes[0].segment.gradient_x_third[0]$_DFF_P_/Q to core.lanes[0].segment.gradient[10]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.992    3.992   clock network delay (propagated)
          0.000    3.992 ^ core.lanes[0].segment.gradient_x_third[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.697    4.689 v core.lanes[0].segment.gradient_x_third[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.190    4.878 ^ core.lanes[0].segment._1254_/Y (sky130_fd_sc_hd__nand2_1)
          0.333    5.211 ^ core.lanes[0].segment._1258_/COUT (sky130_fd_sc_hd__fa_1)
          0.103    5.314 v core.lanes[0].segment._1259_/Y (sky130_fd_sc_hd__inv_1)
          0.873    6.188 v core.lanes[0].segment._1260_/COUT (sky130_fd_sc_hd__fa_1)
          0.929    7.117 v core.lanes[0].segment._1261_/COUT (sky130_fd_sc_hd__fa_1)
          0.960    8.077 v core.lanes[0].segment._1262_/COUT (sky130_fd_sc_hd__fa_1)
          0.943    9.019 v core.lanes[0].segment._1263_/COUT (sky130_fd_sc_hd__fa_1)
          0.942    9.961 v core.lanes[0].segment._1264_/COUT (sky130_fd_sc_hd__fa_1)
          0.950   10.911 v core.lanes[0].segment._1265_/COUT (sky130_fd_sc_hd__fa_1)
          0.966   11.877 v core.lanes[0].segment._1266_/COUT (sky130_fd_sc_hd__fa_1)
          0.198   12.075 ^ core.lanes[0].segment._1267_/Y (sky130_fd_sc_hd__o21ai_1)
          0.174   12.249 v core.lanes[0].segment._1269_/Y (sky130_fd_sc_hd__nand2_1)
          0.281   12.530 v remap11128/X (sky130_fd_sc_hd__xor2_1)
          0.000   12.531 v core.lanes[0].segment.gradient[10]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  12.531   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.605   14.605   clock network delay (propagated)
         -0.330   14.275   clock uncertainty
          0.342   14.617   clock reconvergence pessimism
                  14.617 ^ core.lanes[0].segment.gradient[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.442   14.175   library setup time
                  14.175   data required time
                   1.645   slack (MET)

   Input to register
   setup slack 1.718 ns, m_ready to core.output_unit.count[3]$_DFF_PP0_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          4.061    4.061   clock network delay (propagated)
          5.200    9.261 v input external delay
          0.082    9.343 v m_ready (in)
          0.210    9.552 v input9442/X (sky130_fd_sc_hd__clkbuf_2)
          0.124    9.677 ^ rebuffer7795/Y (sky130_fd_sc_hd__inv_2)
          0.107    9.784 v rebuffer7796/Y (sky130_fd_sc_hd__inv_6)
          0.415   10.198 v core.output_unit._0402_/X (sky130_fd_sc_hd__o32a_2)
          0.267   10.465 ^ core.output_unit._0405_/Y (sky130_fd_sc_hd__inv_2)
          0.439   10.904 ^ core.output_unit._0718_/X (sky130_fd_sc_hd__xor2_1)
          0.188   11.092 v core.output_unit._0721_/Y (sky130_fd_sc_hd__nor2_1)
          0.147   11.239 ^ remap11002/Y (sky130_fd_sc_hd__nand2_1)
          0.252   11.491 ^ rebuffer10491/X (sky130_fd_sc_hd__clkbuf_1)
          0.145   11.636 v core.output_unit._0726_/Y (sky130_fd_sc_hd__nor2_1)
          0.280   11.916 v core.output_unit._0727_/X (sky130_fd_sc_hd__xor2_1)
          0.000   11.917 v core.output_unit.count[3]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                  11.917   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.622   14.622   clock network delay (propagated)
         -0.330   14.292   clock uncertainty
          0.000   14.292   clock reconvergence pessimism
                  14.292 ^ core.output_unit.count[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.657   13.635   library setup time
                  13.635   data required time
                   1.718   slack (MET)

   Register to output
   output setup slack 3.414 ns, config_registers.st_config_valid$_DFF_PP0_/Q to st_config_valid
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          4.089    4.089   clock network delay (propagated)
          0.000    4.089 ^ config_registers.st_config_valid$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.825    4.914 ^ config_registers.st_config_valid$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.402    5.317 ^ load_slew9551/X (sky130_fd_sc_hd__buf_6)
          0.192    5.509 v rebuffer985/Y (sky130_fd_sc_hd__inv_2)
          0.223    5.732 ^ rebuffer986/Y (sky130_fd_sc_hd__inv_8)
          0.385    6.117 ^ output9520/X (sky130_fd_sc_hd__buf_1)
          0.001    6.117 ^ st_config_valid (out)
                   6.117   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          4.061   15.061   clock network delay (propagated)
         -0.330   14.731   clock uncertainty
          0.000   14.731   clock reconvergence pessimism
                  14.731 ^ config_registers.templates[31].care[15]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -5.200    9.531   output external delay
                   9.531   data required time
                   3.414   slack (MET)

   Input to output
   No setup checks in this class.

   SRAM read (from a macro's clock pin)
   setup slack 3.301 ns, core.linebuf.buffers[4].sram.macro/dout0[18] to core.linebuf.read_registers[4].word[18]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          3.787    9.287   clock network delay (propagated)
          0.000    9.287 v core.linebuf.buffers[4].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.396    9.683 v core.linebuf.buffers[4].sram.macro/dout0[18] (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.278    9.961 ^ rebuffer1925/Y (sky130_fd_sc_hd__inv_2)
          0.522   10.482 ^ rebuffer9959/X (sky130_fd_sc_hd__buf_4)
          0.221   10.703 v rebuffer1926/Y (sky130_fd_sc_hd__inv_8)
          0.026   10.729 v core.linebuf.read_registers[4].word[18]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  10.729   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.658   14.658   clock network delay (propagated)
         -0.330   14.328   clock uncertainty
          0.159   14.487   clock reconvergence pessimism
                  14.487 ^ core.linebuf.read_registers[4].word[18]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.458   14.030   library setup time
                  14.030   data required time
                   3.301   slack (MET)

   SRAM address and data (into a macro's input pin)
   setup slack 5.564 ns, core.linebuf.write_data[11]$_DFF_P_/Q to core.linebuf.buffers[4].sram.macro/din0[11]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          4.064    4.064   clock network delay (propagated)
          0.000    4.064 ^ core.linebuf.write_data[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.901    4.964 ^ core.linebuf.write_data[11]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.405    5.370 v rebuffer2032/Y (sky130_fd_sc_hd__clkinv_4)
          0.244    5.613 ^ rebuffer2034/Y (sky130_fd_sc_hd__clkinv_8)
          0.291    5.904 ^ load_slew9736/X (sky130_fd_sc_hd__clkbuf_1)
          0.190    6.094 v rebuffer2031/Y (sky130_fd_sc_hd__inv_4)
          0.291    6.385 ^ rebuffer2026/Y (sky130_fd_sc_hd__inv_4)
          0.234    6.619 v rebuffer2033/Y (sky130_fd_sc_hd__inv_8)
          0.223    6.842 ^ rebuffer7667/Y (sky130_fd_sc_hd__inv_8)
          0.455    7.296 ^ load_slew9823/X (sky130_fd_sc_hd__clkbuf_4)
          0.233    7.530 v rebuffer10452/Y (sky130_fd_sc_hd__inv_4)
          0.266    7.795 ^ rebuffer10453/Y (sky130_fd_sc_hd__inv_4)
          0.261    8.056 v rebuffer2029/Y (sky130_fd_sc_hd__inv_2)
          0.334    8.390 ^ rebuffer10454/Y (sky130_fd_sc_hd__inv_2)
          0.324    8.713 ^ rebuffer10455/X (sky130_fd_sc_hd__buf_1)
          0.000    8.714 ^ core.linebuf.buffers[4].sram.macro/din0[11] (sky130_sram_1kbyte_1rw1r_32x256_8)
                   8.714   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.570   14.570   clock network delay (propagated)
         -0.330   14.240   clock uncertainty
          0.140   14.380   clock reconvergence pessimism
                  14.380 ^ core.linebuf.buffers[4].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
         -0.103   14.277   library setup time
                  14.277   data required time
                   5.564   slack (MET)

   Reset recovery and removal
   recovery slack 3.321 ns, pix_reset.second_stage$_DFF_PN0_/Q to config_registers.templates[22].pattern[21]$_DFFE_PP0P_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          4.152    4.152   clock network delay (propagated)
          0.000    4.152 ^ pix_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.718    4.870 ^ pix_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_2)
          0.268    5.138 ^ _4493_/X (sky130_fd_sc_hd__mux2_1)
          0.206    5.344 ^ rebuffer7497/X (sky130_fd_sc_hd__buf_2)
          0.169    5.513 ^ rebuffer7498/X (sky130_fd_sc_hd__buf_6)
          0.216    5.729 ^ load_slew11530/X (sky130_fd_sc_hd__buf_12)
          0.239    5.968 ^ rebuffer7525/X (sky130_fd_sc_hd__buf_4)
          0.231    6.199 ^ load_slew11531/X (sky130_fd_sc_hd__buf_12)
          0.333    6.531 ^ load_slew9673/X (sky130_fd_sc_hd__clkbuf_16)
          0.341    6.873 ^ rebuffer7511/X (sky130_fd_sc_hd__buf_2)
          0.344    7.216 ^ rebuffer7442/X (sky130_fd_sc_hd__buf_8)
          0.384    7.601 ^ rebuffer7456/X (sky130_fd_sc_hd__buf_4)
          0.392    7.993 ^ rebuffer7421/X (sky130_fd_sc_hd__buf_4)
          0.380    8.372 ^ rebuffer7321/X (sky130_fd_sc_hd__buf_6)
          0.388    8.760 ^ rebuffer7483/X (sky130_fd_sc_hd__buf_6)
          0.342    9.102 ^ rebuffer7418/X (sky130_fd_sc_hd__buf_8)
          0.415    9.517 ^ rebuffer7382/X (sky130_fd_sc_hd__buf_4)
          0.479    9.996 ^ rebuffer7303/X (sky130_fd_sc_hd__buf_4)
          0.519   10.515 ^ rebuffer7274/X (sky130_fd_sc_hd__buf_2)
          0.512   11.027 ^ rebuffer7306/X (sky130_fd_sc_hd__buf_4)
          0.516   11.543 ^ rebuffer7298/X (sky130_fd_sc_hd__buf_4)
          0.002   11.545 ^ config_registers.templates[22].pattern[21]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                  11.545   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.670   14.670   clock network delay (propagated)
         -0.330   14.340   clock uncertainty
          0.214   14.554   clock reconvergence pessimism
                  14.554 ^ config_registers.templates[22].pattern[21]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.311   14.865   library recovery time
                  14.865   data required time
                   3.321   slack (MET)

Worst hold path of each class, func
-----------------------------------

.. code-block:: text

   Register to register
   hold slack 0.104 ns, core.window.last_byte[14]$_DFF_P_/Q to core.window.prior_byte[14]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.348    1.348   clock network delay (propagated)
          0.000    1.348 ^ core.window.last_byte[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.210    1.558 ^ core.window.last_byte[14]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.558 ^ core.window.prior_byte[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   1.558   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.499    1.499   clock network delay (propagated)
          0.050    1.549   clock uncertainty
         -0.052    1.497   clock reconvergence pessimism
                   1.497 ^ core.window.prior_byte[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.042    1.455   library hold time
                   1.455   data required time
                   0.104   slack (MET)

   Input to register
   hold slack 0.065 ns, scan_in[1] to input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.362    1.362   clock network delay (propagated)
          0.000    1.362 ^ input external delay
          0.038    1.401 ^ scan_in[1] (in)
          0.137    1.538 ^ input9477/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    1.539 ^ input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
                   1.539   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.553    1.553   clock network delay (propagated)
          0.050    1.603   clock uncertainty
          0.000    1.603   clock reconvergence pessimism
                   1.603 ^ input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.129    1.474   library hold time
                   1.474   data required time
                   0.065   slack (MET)

   Register to output
   output hold slack 0.341 ns, core.output_unit.m_keep[1]$_DFFE_PP0P_/Q to m_keep[1]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.351    1.351   clock network delay (propagated)
          0.000    1.351 ^ core.output_unit.m_keep[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.205    1.555 v core.output_unit.m_keep[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.109    1.664 v rebuffer973/X (sky130_fd_sc_hd__clkbuf_4)
          0.089    1.753 v output9503/X (sky130_fd_sc_hd__buf_1)
          0.000    1.753 v m_keep[1] (out)
                   1.753   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.362    1.362   clock network delay (propagated)
          0.050    1.412   clock uncertainty
          0.000    1.412   clock reconvergence pessimism
                   1.412 ^ core.lanes[1].segment.gradient_y_size[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.412   output external delay
                   1.412   data required time
                   0.341   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 5.678 ns, core.linebuf.buffers[3].sram.macro/dout0[13] to core.linebuf.read_registers[3].word[13]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          1.257    6.757   clock network delay (propagated)
          0.000    6.757 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.315    7.072 ^ core.linebuf.buffers[3].sram.macro/dout0[13] (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.000    7.072 ^ core.linebuf.read_registers[3].word[13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   7.072   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.479    1.479   clock network delay (propagated)
          0.050    1.529   clock uncertainty
         -0.100    1.429   clock reconvergence pessimism
                   1.429 ^ core.linebuf.read_registers[3].word[13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.036    1.394   library hold time
                   1.394   data required time
                   5.678   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.328 ns, core.linebuf.write_data[29]$_DFF_P_/Q to core.linebuf.buffers[0].sram.macro/din0[29]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.356    1.356   clock network delay (propagated)
          0.000    1.356 ^ core.linebuf.write_data[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.201    1.557 ^ core.linebuf.write_data[29]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.063    1.620 v rebuffer2252/Y (sky130_fd_sc_hd__inv_1)
          0.065    1.685 ^ rebuffer2260/Y (sky130_fd_sc_hd__clkinv_8)
          0.011    1.696 ^ core.linebuf.buffers[0].sram.macro/din0[29] (sky130_sram_1kbyte_1rw1r_32x256_8)
                   1.696   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.478    1.478   clock network delay (propagated)
          0.050    1.528   clock uncertainty
         -0.104    1.424   clock reconvergence pessimism
                   1.424 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
         -0.056    1.368   library hold time
                   1.368   data required time
                   0.328   slack (MET)

   Reset recovery and removal
   removal slack 0.141 ns, fab_reset.second_stage$_DFF_PN0_/Q to input_fifo.s_ready$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.679    0.679   clock network delay (propagated)
          0.000    0.679 ^ fab_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.207    0.886 ^ fab_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.052    0.938 ^ hold11492/X (sky130_fd_sc_hd__clkbuf_1)
          0.145    1.082 ^ input_fifo._0908_/X (sky130_fd_sc_hd__mux2_1)
          0.000    1.083 ^ input_fifo.s_ready$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                   1.083   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.751    0.751   clock network delay (propagated)
          0.050    0.801   clock uncertainty
         -0.071    0.730   clock reconvergence pessimism
                   0.730 ^ input_fifo.s_ready$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.212    0.941   library removal time
                   0.941   data required time
                   0.141   slack (MET)

Worst hold path of each class, shift
------------------------------------

.. code-block:: text

   Register to register
   hold slack 0.104 ns, core.window.last_byte[14]$_DFF_P_/Q to core.window.prior_byte[14]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.348    1.348   clock network delay (propagated)
          0.000    1.348 ^ core.window.last_byte[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.210    1.558 ^ core.window.last_byte[14]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.558 ^ core.window.prior_byte[14]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   1.558   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.499    1.499   clock network delay (propagated)
          0.050    1.549   clock uncertainty
         -0.052    1.497   clock reconvergence pessimism
                   1.497 ^ core.window.prior_byte[14]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.042    1.455   library hold time
                   1.455   data required time
                   0.104   slack (MET)

   Input to register
   hold slack 0.065 ns, scan_in[1] to input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.362    1.362   clock network delay (propagated)
          0.000    1.362 ^ input external delay
          0.038    1.401 ^ scan_in[1] (in)
          0.137    1.538 ^ input9477/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    1.539 ^ input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/SCD (sky130_fd_sc_hd__sdfrtp_1)
                   1.539   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.553    1.553   clock network delay (propagated)
          0.050    1.603   clock uncertainty
          0.000    1.603   clock reconvergence pessimism
                   1.603 ^ input_fifo.pix_sync.first_stage[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.129    1.474   library hold time
                   1.474   data required time
                   0.065   slack (MET)

   Register to output
   output hold slack 0.341 ns, core.output_unit.m_keep[1]$_DFFE_PP0P_/Q to m_keep[1]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.351    1.351   clock network delay (propagated)
          0.000    1.351 ^ core.output_unit.m_keep[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.205    1.555 v core.output_unit.m_keep[1]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.109    1.664 v rebuffer973/X (sky130_fd_sc_hd__clkbuf_4)
          0.089    1.753 v output9503/X (sky130_fd_sc_hd__buf_1)
          0.000    1.753 v m_keep[1] (out)
                   1.753   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.362    1.362   clock network delay (propagated)
          0.050    1.412   clock uncertainty
          0.000    1.412   clock reconvergence pessimism
                   1.412 ^ core.lanes[1].segment.gradient_y_size[3]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.412   output external delay
                   1.412   data required time
                   0.341   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 20.178 ns, core.linebuf.buffers[3].sram.macro/dout0[13] to core.linebuf.read_registers[3].word[13]$_DFF_P_/D
          Delay     Time   Description
         20.000   20.000   clock clk_pix (fall edge)
          1.257   21.257   clock network delay (propagated)
          0.000   21.257 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.315   21.572 ^ core.linebuf.buffers[3].sram.macro/dout0[13] (sky130_sram_1kbyte_1rw1r_32x256_8)
          0.000   21.572 ^ core.linebuf.read_registers[3].word[13]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  21.572   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.479    1.479   clock network delay (propagated)
          0.050    1.529   clock uncertainty
         -0.100    1.429   clock reconvergence pessimism
                   1.429 ^ core.linebuf.read_registers[3].word[13]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.036    1.394   library hold time
                   1.394   data required time
                  20.178   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.328 ns, core.linebuf.write_data[29]$_DFF_P_/Q to core.linebuf.buffers[0].sram.macro/din0[29]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.356    1.356   clock network delay (propagated)
          0.000    1.356 ^ core.linebuf.write_data[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.201    1.557 ^ core.linebuf.write_data[29]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.063    1.620 v rebuffer2252/Y (sky130_fd_sc_hd__inv_1)
          0.065    1.685 ^ rebuffer2260/Y (sky130_fd_sc_hd__clkinv_8)
          0.011    1.696 ^ core.linebuf.buffers[0].sram.macro/din0[29] (sky130_sram_1kbyte_1rw1r_32x256_8)
                   1.696   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.478    1.478   clock network delay (propagated)
          0.050    1.528   clock uncertainty
         -0.104    1.424   clock reconvergence pessimism
                   1.424 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_1kbyte_1rw1r_32x256_8)
         -0.056    1.368   library hold time
                   1.368   data required time
                   0.328   slack (MET)

   Reset recovery and removal
   No hold checks in this class.

Power
-----

.. code-block:: text

   Power, sign-off run build/signoff/rsc_narrow, check status pass

   annotated: pass, 100 % (at least 95), of 148892 pins
   total: pass, 86.68 mW on the run test=workload, mode func, corner tt_025C_1v80
   period/clk_pix: pass, the workload test=workload runs clk_pix at 11 ns, and the mode func signs it off at 11 ns
   period/clk_fab: pass, the workload test=workload runs clk_fab at 11.111 ns, and the mode func signs it off at 11.111 ns

   power_mw: 86.68414836113143
   internal_power_mw: 26.21276715319444
   switching_power_mw: 12.413641245706037
   leakage_power_mw: 0.057739943800171646
   clock_power_mw: 9.018142094332493
   sequential_power_mw: 13.875706548952206
   combinational_power_mw: 8.489001980562
   macro_power_mw: 55.301297737285495
   workload_ns: 525013.5
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of sky130_sram_1kbyte_1rw1r_32x256_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

.. code-block:: text

   Static IR drop, sign-off run build/signoff/rsc_narrow, check status pass

   drop/vccd1: pass, 0.045 % (at most 2), 0.81 mV at core.linebuf.buffers[1].sram.macro (486.45, 223.23)
   drop/vssd1: pass, 0.046833 % (at most 2), 0.843 mV at core.linebuf.buffers[0].sram.macro (486.45, 1251.01)

   vccd1 at 1.800 V, worst drop on the grid 0.810 mV, 223935 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.810      0.0450     486.45    223.23  core.linebuf.buffers[1].sram.macro (vccd1, li1)
       0.776      0.0431    1192.55    223.23  core.linebuf.buffers[3].sram.macro (vccd1, li1)
       0.770      0.0428    1898.65    223.23  core.linebuf.buffers[5].sram.macro (vccd1, li1)
       0.575      0.0319     486.45   1251.01  core.linebuf.buffers[0].sram.macro (vccd1, li1)
       0.554      0.0308    1192.55   1251.01  core.linebuf.buffers[2].sram.macro (vccd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.128      0.0071    1643.12    516.80  clkbuf_8_10__f_clk_pix (VPWR, li1)
       0.128      0.0071    1851.04    669.12  clkbuf_8_12__f_clk_pix (VPWR, li1)
       0.128      0.0071    1642.43    516.80  core.lanes[0].segment.center_second[5]$_DFF_P_ (VPWR, li1)
       0.123      0.0068     764.75    603.84  DECAP_787 (VPWR, li1)
       0.123      0.0068     765.67    604.15  TAP_TAPCELL_ROW_213_6787 (VPWR, li1)

   vssd1 at 0.000 V, worst drop on the grid 0.843 mV, 223935 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.843      0.0468     486.45   1251.01  core.linebuf.buffers[0].sram.macro (vssd1, li1)
       0.811      0.0451    1192.55   1251.01  core.linebuf.buffers[2].sram.macro (vssd1, li1)
       0.802      0.0446    1898.65   1251.01  core.linebuf.buffers[4].sram.macro (vssd1, li1)
       0.747      0.0415     486.45    223.23  core.linebuf.buffers[1].sram.macro (vssd1, li1)
       0.715      0.0397    1192.55    223.23  core.linebuf.buffers[3].sram.macro (vssd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.133      0.0074    1643.12    519.52  clkbuf_8_10__f_clk_pix (VGND, li1)
       0.133      0.0074    1644.27    519.52  core.lanes[1].segment.low_third[4]$_DFF_P_ (VGND, li1)
       0.117      0.0065    1648.18    519.52  FILLER_181_3538 (VGND, li1)
       0.117      0.0065    1649.56    519.52  FILLER_182_3541 (VGND, li1)
       0.117      0.0065    1648.87    519.23  TAP_TAPCELL_ROW_181_4115 (VGND, li1)

DRC and LVS
-----------

.. code-block:: text

   DRC and LVS, sign-off run build/signoff/rsc_narrow, verdict PASS

   DRC: pass, 1465.4 s
     drc_violations: 0
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 236 KLayout rules; markers in /var/cache/rsc-build/signoff/rsc_narrow/drc
     note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
     note: density was not checked

   LVS: pass, 802.4 s
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     gds/macros: pass, 0 macros differ from their own GDS files
     macro/sky130_sram_1kbyte_1rw1r_32x256_8: pass, 0 faults at the macro's edge
     opens: pass, 0 opens
     shorts: pass, 0 shorts
     cell_pins: pass, 0 LEF pins have no label in their cell's layout
     ports: pass, 0 port faults
     devices: pass, 0 devices or device layers are drawn outside the netlist's cells
     top/rsc: pass, compared 223935 instances, 39561 nets and 89 ports
     note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)

The placement density picture is ``build/rsc_narrow/flow/reports/placement_density.png``.
