Clock insertion delay and skew
------------------------------

.. code-block:: text

   Clock insertion delay and skew, mode func, corner ss_100C_1v60
   Parasitics build/rsc_lp/handoff/rsc_slow.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     3.595    3.822    3.716    0.226     3.253    3.458    3.362    0.205
   clk_pix  spares         68     3.583    3.798    3.678    0.214     3.242    3.436    3.328    0.194
   clk_pix  macros          6     3.571    3.684    3.648    0.113     3.231    3.333    3.301    0.102
   clk_pix  all          6892     3.571    3.822    3.716    0.251     3.231    3.458    3.362    0.227
   clk_fab  registers     598     2.109    2.249    2.199    0.141     1.908    2.035    1.990    0.127
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     2.109    2.249    2.199    0.141     1.908    2.035    1.990    0.127

   Clock insertion delay and skew, mode shift, corner ss_100C_1v60: the same as in mode func

   Clock insertion delay and skew, mode func, corner tt_025C_1v80
   Parasitics build/rsc_lp/handoff/rsc_typical.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.984    2.110    2.044    0.126     1.795    1.909    1.850    0.114
   clk_pix  spares         68     1.977    2.094    2.033    0.117     1.788    1.894    1.839    0.106
   clk_pix  macros          6     1.933    2.019    1.992    0.086     1.749    1.827    1.803    0.078
   clk_pix  all          6892     1.933    2.110    2.044    0.177     1.749    1.909    1.850    0.161
   clk_fab  registers     598     1.158    1.229    1.201    0.071     1.048    1.112    1.087    0.064
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.158    1.229    1.201    0.071     1.048    1.112    1.087    0.064

   Clock insertion delay and skew, mode shift, corner tt_025C_1v80: the same as in mode func

   Clock insertion delay and skew, mode func, corner ff_n40C_1v95
   Parasitics build/rsc_lp/handoff/rsc_fast.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.317    1.409    1.361    0.091     1.192    1.275    1.231    0.083
   clk_pix  spares         68     1.316    1.395    1.356    0.079     1.191    1.262    1.227    0.071
   clk_pix  macros          6     1.276    1.345    1.323    0.070     1.154    1.217    1.197    0.063
   clk_pix  all          6892     1.276    1.409    1.361    0.133     1.154    1.275    1.231    0.120
   clk_fab  registers     598     0.774    0.823    0.802    0.049     0.700    0.745    0.726    0.045
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.774    0.823    0.802    0.049     0.700    0.745    0.726    0.045

   Clock insertion delay and skew, mode shift, corner ff_n40C_1v95: the same as in mode func

Worst paths by class
--------------------

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_lp/timing/func/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15012       1.877       2.035
   Input to register                                           88       1.971       2.262
   Register to output                                          30       3.468       3.600
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       3.392       3.443
   SRAM address and data (into a macro's input pin)           258       5.373       5.753
   Reset recovery and removal                                3443       3.146       3.183

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42       2.569
   To s_* outputs                                               1       4.212
   From m_* inputs                                             36       1.971
   To m_* outputs                                              25       3.478

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode func, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_lp/timing/func/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15019       0.117       0.122
   Input to register                                           65       0.085       0.107
   Register to output                                          30       0.391       0.411
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       5.807       5.819
   SRAM address and data (into a macro's input pin)           258       0.311       0.386
   Reset recovery and removal                                3439       0.130       0.144

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             34       0.085
   To s_* outputs                                               1       0.409
   From m_* inputs                                             23       0.160
   To m_* outputs                                              25       0.391

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst setup paths by class, mode shift, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_lp/timing/shift/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15006      30.007      30.165
   Input to register                                           86      26.326      26.668
   Register to output                                          38      25.505      26.177
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      17.022      17.073
   SRAM address and data (into a macro's input pin)           252      33.503      33.883
   Reset recovery and removal                                3443      32.088      32.100

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42      30.591
   To s_* outputs                                               1      32.234
   From m_* inputs                                             36      30.101
   To m_* outputs                                              25      31.608

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode shift, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_lp/timing/shift/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15013       0.117       0.122
   Input to register                                           65       0.085       0.107
   Register to output                                          38       0.391       0.411
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      20.307      20.319
   SRAM address and data (into a macro's input pin)           252       0.311       0.386
   Reset recovery and removal                                   0           -           -

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             34       0.085
   To s_* outputs                                               1       0.409
   From m_* inputs                                             23       0.160
   To m_* outputs                                              25       0.391

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

Worst setup path of each class, func
------------------------------------

.. code-block:: text

   Register to register
   setup slack 1.877 ns, core.lanes[1].segment.gradient_x_third[0]$_DFF_P_/Q to core.lanes[1].segment.gradient[10]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.721    3.721   clock network delay (propagated)
          0.000    3.721 ^ core.lanes[1].segment.gradient_x_third[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.715    4.436 v core.lanes[1].segment.gradient_x_third[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.193    4.629 ^ core.lanes[1].segment._1196_/Y (sky130_fd_sc_hd__nand2_1)
          0.208    4.837 v core.lanes[1].segment._1199_/Y (sky130_fd_sc_hd__o21ai_1)
          0.918    5.755 v core.lanes[1].segment._1200_/COUT (sky130_fd_sc_hd__fa_1)
          0.930    6.685 v core.lanes[1].segment._1201_/COUT (sky130_fd_sc_hd__fa_1)
          0.924    7.609 v core.lanes[1].segment._1202_/COUT (sky130_fd_sc_hd__fa_1)
          0.937    8.546 v core.lanes[1].segment._1203_/COUT (sky130_fd_sc_hd__fa_1)
          0.935    9.481 v core.lanes[1].segment._1204_/COUT (sky130_fd_sc_hd__fa_1)
          0.931   10.412 v core.lanes[1].segment._1205_/COUT (sky130_fd_sc_hd__fa_1)
          0.962   11.373 v core.lanes[1].segment._1207_/COUT (sky130_fd_sc_hd__fa_1)
          0.188   11.561 ^ core.lanes[1].segment._1208_/Y (sky130_fd_sc_hd__o21ai_1)
          0.166   11.727 v core.lanes[1].segment._1210_/Y (sky130_fd_sc_hd__nand2_1)
          0.225   11.952 v core.lanes[1].segment._1211_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   11.952 v core.lanes[1].segment.gradient[10]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  11.952   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.379   14.379   clock network delay (propagated)
         -0.330   14.049   clock uncertainty
          0.229   14.278   clock reconvergence pessimism
                  14.278 ^ core.lanes[1].segment.gradient[10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.449   13.829   library setup time
                  13.829   data required time
                   1.877   slack (MET)

   Input to register
   setup slack 1.971 ns, m_ready to core.output_unit.count[4]$_DFF_PP0_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.730    3.730   clock network delay (propagated)
          5.200    8.930 v input external delay
          0.107    9.038 v m_ready (in)
          0.314    9.351 v rebuffer9299/X (sky130_fd_sc_hd__buf_12)
          0.423    9.775 v core.output_unit._0430_/X (sky130_fd_sc_hd__o32a_2)
          0.233   10.007 ^ core.output_unit._0432_/Y (sky130_fd_sc_hd__inv_4)
          0.259   10.266 v core.output_unit._0572_/X (sky130_fd_sc_hd__xor2_1)
          0.265   10.531 ^ core.output_unit._0573_/Y (sky130_fd_sc_hd__nor2_2)
          0.187   10.718 v core.output_unit._0574_/Y (sky130_fd_sc_hd__nand2_2)
          0.219   10.937 ^ core.output_unit._0576_/Y (sky130_fd_sc_hd__nor2_2)
          0.181   11.118 v core.output_unit._0578_/Y (sky130_fd_sc_hd__nand2_1)
          0.223   11.342 v core.output_unit._0783_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   11.342 v core.output_unit.count[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                  11.342   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.295   14.295   clock network delay (propagated)
         -0.330   13.965   clock uncertainty
          0.000   13.965   clock reconvergence pessimism
                  13.965 ^ core.output_unit.count[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.652   13.313   library setup time
                  13.313   data required time
                   1.971   slack (MET)

   Register to output
   output setup slack 3.468 ns, config_registers.st_malformed$_DFF_PP0_/Q to st_malformed
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.709    3.709   clock network delay (propagated)
          0.000    3.709 ^ config_registers.st_malformed$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.833    4.543 v config_registers.st_malformed$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.322    4.865 ^ rebuffer1138/Y (sky130_fd_sc_hd__inv_4)
          0.238    5.103 v rebuffer1139/Y (sky130_fd_sc_hd__inv_4)
          0.247    5.350 ^ rebuffer1140/Y (sky130_fd_sc_hd__inv_4)
          0.134    5.484 v rebuffer1141/Y (sky130_fd_sc_hd__inv_1)
          0.247    5.731 v output9546/X (sky130_fd_sc_hd__buf_1)
          0.001    5.732 v st_malformed (out)
                   5.732   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.730   14.730   clock network delay (propagated)
         -0.330   14.400   clock uncertainty
          0.000   14.400   clock reconvergence pessimism
                  14.400 ^ input_fifo.read_pointer[2]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         -5.200    9.200   output external delay
                   9.200   data required time
                   3.468   slack (MET)

   Input to output
   No setup checks in this class.

   SRAM read (from a macro's clock pin)
   setup slack 3.392 ns, core.linebuf.buffers[1].sram.macro/dout0[11] to core.linebuf.read_registers[1].word[11]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          3.420    8.920   clock network delay (propagated)
          0.000    8.920 v core.linebuf.buffers[1].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.501    9.421 v core.linebuf.buffers[1].sram.macro/dout0[11] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.118    9.539 ^ rebuffer2001/Y (sky130_fd_sc_hd__inv_4)
          0.126    9.665 v rebuffer2003/Y (sky130_fd_sc_hd__inv_2)
          0.295    9.960 v rebuffer9374/X (sky130_fd_sc_hd__buf_6)
          0.217   10.176 ^ rebuffer2002/Y (sky130_fd_sc_hd__inv_8)
          0.212   10.388 v rebuffer2004/Y (sky130_fd_sc_hd__inv_4)
          0.006   10.394 v core.linebuf.read_registers[1].word[11]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  10.394   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.406   14.406   clock network delay (propagated)
         -0.330   14.076   clock uncertainty
          0.172   14.248   clock reconvergence pessimism
                  14.248 ^ core.linebuf.read_registers[1].word[11]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.461   13.787   library setup time
                  13.787   data required time
                   3.392   slack (MET)

   SRAM address and data (into a macro's input pin)
   setup slack 5.373 ns, core.linebuf.write_enable[1]$_DFF_PP0_/Q to core.linebuf.buffers[1].sram.macro/addr0[8]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.670    3.670   clock network delay (propagated)
          0.000    3.670 ^ core.linebuf.write_enable[1]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
          1.094    4.765 v core.linebuf.write_enable[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
          0.269    5.034 ^ rebuffer805/Y (sky130_fd_sc_hd__clkinv_4)
          0.227    5.261 v rebuffer807/Y (sky130_fd_sc_hd__inv_2)
          0.344    5.605 v load_slew9648/X (sky130_fd_sc_hd__buf_6)
          0.109    5.713 ^ rebuffer808/Y (sky130_fd_sc_hd__inv_1)
          0.389    6.102 ^ rebuffer8764/X (sky130_fd_sc_hd__clkbuf_4)
          0.245    6.347 v rebuffer809/Y (sky130_fd_sc_hd__inv_1)
          0.543    6.890 v core.linebuf.buffers[1].sram._055_/X (sky130_fd_sc_hd__a22o_2)
          0.220    7.110 ^ rebuffer3095/Y (sky130_fd_sc_hd__inv_2)
          0.485    7.595 ^ load_slew11095/X (sky130_fd_sc_hd__buf_2)
          0.217    7.812 v rebuffer3094/Y (sky130_fd_sc_hd__inv_1)
          0.347    8.159 v load_slew9807/X (sky130_fd_sc_hd__clkbuf_4)
          0.374    8.533 v load_slew9808/X (sky130_fd_sc_hd__clkbuf_8)
          0.126    8.659 ^ rebuffer8891/Y (sky130_fd_sc_hd__inv_1)
          0.110    8.769 v rebuffer8892/Y (sky130_fd_sc_hd__inv_1)
          0.000    8.770 v core.linebuf.buffers[1].sram.macro/addr0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   8.770   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.353   14.353   clock network delay (propagated)
         -0.330   14.023   clock uncertainty
          0.222   14.246   clock reconvergence pessimism
                  14.246 ^ core.linebuf.buffers[1].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.103   14.143   library setup time
                  14.143   data required time
                   5.373   slack (MET)

   Reset recovery and removal
   recovery slack 3.146 ns, pix_reset.second_stage$_DFF_PN0_/Q to core.stepper.pipe_beat[4]$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.737    3.737   clock network delay (propagated)
          0.000    3.737 ^ pix_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.677    4.414 ^ pix_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.253    4.667 ^ _4486_/X (sky130_fd_sc_hd__mux2_1)
          0.225    4.891 ^ load_slew9643/X (sky130_fd_sc_hd__buf_2)
          0.219    5.110 ^ load_slew11089/X (sky130_fd_sc_hd__buf_12)
          0.232    5.343 ^ rebuffer7683/X (sky130_fd_sc_hd__buf_2)
          0.220    5.563 ^ load_slew11092/X (sky130_fd_sc_hd__buf_12)
          0.219    5.781 ^ rebuffer7371/X (sky130_fd_sc_hd__buf_2)
          0.222    6.003 ^ rebuffer7369/X (sky130_fd_sc_hd__buf_6)
          0.298    6.302 ^ load_slew11094/X (sky130_fd_sc_hd__buf_6)
          0.293    6.595 ^ load_slew9713/X (sky130_fd_sc_hd__buf_6)
          0.266    6.861 ^ load_slew9714/X (sky130_fd_sc_hd__buf_6)
          0.238    7.099 ^ load_slew9715/X (sky130_fd_sc_hd__buf_8)
          0.254    7.353 ^ load_slew11096/X (sky130_fd_sc_hd__buf_6)
          0.196    7.549 ^ rebuffer7661/X (sky130_fd_sc_hd__clkbuf_1)
          0.308    7.856 ^ rebuffer7495/X (sky130_fd_sc_hd__buf_4)
          0.374    8.230 ^ rebuffer7672/X (sky130_fd_sc_hd__buf_4)
          0.343    8.573 ^ rebuffer7578/X (sky130_fd_sc_hd__buf_4)
          0.402    8.975 ^ rebuffer7577/X (sky130_fd_sc_hd__buf_2)
          0.428    9.404 ^ rebuffer7550/X (sky130_fd_sc_hd__clkbuf_8)
          0.268    9.671 ^ load_slew11098/X (sky130_fd_sc_hd__buf_8)
          0.363   10.035 ^ load_slew9843/X (sky130_fd_sc_hd__buf_4)
          0.465   10.500 ^ rebuffer7554/X (sky130_fd_sc_hd__buf_4)
          0.457   10.957 ^ rebuffer7568/X (sky130_fd_sc_hd__buf_4)
          0.408   11.365 ^ rebuffer7564/X (sky130_fd_sc_hd__buf_6)
          0.001   11.366 ^ core.stepper.pipe_beat[4]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                  11.366   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.328   14.328   clock network delay (propagated)
         -0.330   13.998   clock uncertainty
          0.145   14.143   clock reconvergence pessimism
                  14.143 ^ core.stepper.pipe_beat[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.368   14.512   library recovery time
                  14.512   data required time
                   3.146   slack (MET)

Worst hold path of each class, func
-----------------------------------

.. code-block:: text

   Register to register
   hold slack 0.117 ns, core.window.column_vertical[23]$_DFFE_PP_/Q to core.window.column_vertical[26]$_DFFE_PP_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.258    1.258   clock network delay (propagated)
          0.000    1.258 ^ core.window.column_vertical[23]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.201    1.459 ^ core.window.column_vertical[23]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.459 ^ core.window.column_vertical[26]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_2)
                   1.459   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.408    1.408   clock network delay (propagated)
          0.050    1.458   clock uncertainty
         -0.056    1.402   clock reconvergence pessimism
                   1.402 ^ core.window.column_vertical[26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         -0.061    1.341   library hold time
                   1.341   data required time
                   0.117   slack (MET)

   Input to register
   hold slack 0.085 ns, s_data[12] to input_fifo.stage_word[12]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.724    0.724   clock network delay (propagated)
          0.000    0.724 ^ input external delay
          0.039    0.764 ^ s_data[12] (in)
          0.109    0.872 ^ input9474/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    0.875 ^ input_fifo.stage_word[12]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.875   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.784    0.784   clock network delay (propagated)
          0.050    0.834   clock uncertainty
          0.000    0.834   clock reconvergence pessimism
                   0.834 ^ input_fifo.stage_word[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.045    0.790   library hold time
                   0.790   data required time
                   0.085   slack (MET)

   Register to output
   output hold slack 0.391 ns, core.output_unit.m_keep[0]$_DFFE_PP0P_/Q to m_keep[0]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.246    1.246   clock network delay (propagated)
          0.000    1.246 ^ core.output_unit.m_keep[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.248    1.494 v core.output_unit.m_keep[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.079    1.573 ^ rebuffer1111/Y (sky130_fd_sc_hd__inv_4)
          0.037    1.610 v rebuffer1112/Y (sky130_fd_sc_hd__inv_6)
          0.091    1.701 v output9526/X (sky130_fd_sc_hd__buf_1)
          0.000    1.701 v m_keep[0] (out)
                   1.701   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.260    1.260   clock network delay (propagated)
          0.050    1.310   clock uncertainty
          0.000    1.310   clock reconvergence pessimism
                   1.310 ^ core.lanes[0].segment.gradient_x_size[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.310   output external delay
                   1.310   data required time
                   0.391   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 5.807 ns, core.linebuf.buffers[3].sram.macro/dout0[16] to core.linebuf.read_registers[3].word[16]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          1.202    6.702   clock network delay (propagated)
          0.000    6.702 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.363    7.065 ^ core.linebuf.buffers[3].sram.macro/dout0[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.080    7.146 ^ rebuffer8401/X (sky130_fd_sc_hd__buf_2)
          0.001    7.147 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   7.147   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.383    1.383   clock network delay (propagated)
          0.050    1.433   clock uncertainty
         -0.051    1.382   clock reconvergence pessimism
                   1.382 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.042    1.340   library hold time
                   1.340   data required time
                   5.807   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.311 ns, core.linebuf.write_enable[2]$_DFF_PP0_/Q to core.linebuf.buffers[2].sram.macro/web0
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.269    1.269   clock network delay (propagated)
          0.000    1.269 ^ core.linebuf.write_enable[2]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.252    1.521 ^ core.linebuf.write_enable[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.048    1.568 v core.linebuf.buffers[2].sram._046_/Y (sky130_fd_sc_hd__inv_6)
          0.010    1.578 v core.linebuf.buffers[2].sram.macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.578   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.383    1.383   clock network delay (propagated)
          0.050    1.433   clock uncertainty
         -0.110    1.323   clock reconvergence pessimism
                   1.323 ^ core.linebuf.buffers[2].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.267   library hold time
                   1.267   data required time
                   0.311   slack (MET)

   Reset recovery and removal
   removal slack 0.130 ns, fab_reset.second_stage$_DFF_PN0_/Q to input_fifo.stage_valid$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.705    0.705   clock network delay (propagated)
          0.000    0.705 ^ fab_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.200    0.904 ^ fab_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.054    0.958 ^ hold11037/X (sky130_fd_sc_hd__clkbuf_1)
          0.144    1.102 ^ input_fifo._0944_/X (sky130_fd_sc_hd__mux2_4)
          0.001    1.103 ^ input_fifo.stage_valid$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_4)
                   1.103   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.781    0.781   clock network delay (propagated)
          0.050    0.831   clock uncertainty
         -0.063    0.768   clock reconvergence pessimism
                   0.768 ^ input_fifo.stage_valid$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
          0.206    0.974   library removal time
                   0.974   data required time
                   0.130   slack (MET)

Worst hold path of each class, shift
------------------------------------

.. code-block:: text

   Register to register
   hold slack 0.117 ns, core.window.column_vertical[23]$_DFFE_PP_/Q to core.window.column_vertical[26]$_DFFE_PP_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.258    1.258   clock network delay (propagated)
          0.000    1.258 ^ core.window.column_vertical[23]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.201    1.459 ^ core.window.column_vertical[23]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.459 ^ core.window.column_vertical[26]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_2)
                   1.459   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.408    1.408   clock network delay (propagated)
          0.050    1.458   clock uncertainty
         -0.056    1.402   clock reconvergence pessimism
                   1.402 ^ core.window.column_vertical[26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         -0.061    1.341   library hold time
                   1.341   data required time
                   0.117   slack (MET)

   Input to register
   hold slack 0.085 ns, s_data[12] to input_fifo.stage_word[12]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.724    0.724   clock network delay (propagated)
          0.000    0.724 ^ input external delay
          0.039    0.764 ^ s_data[12] (in)
          0.109    0.872 ^ input9474/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    0.875 ^ input_fifo.stage_word[12]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.875   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.784    0.784   clock network delay (propagated)
          0.050    0.834   clock uncertainty
          0.000    0.834   clock reconvergence pessimism
                   0.834 ^ input_fifo.stage_word[12]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.045    0.790   library hold time
                   0.790   data required time
                   0.085   slack (MET)

   Register to output
   output hold slack 0.391 ns, core.output_unit.m_keep[0]$_DFFE_PP0P_/Q to m_keep[0]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.246    1.246   clock network delay (propagated)
          0.000    1.246 ^ core.output_unit.m_keep[0]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.248    1.494 v core.output_unit.m_keep[0]$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.079    1.573 ^ rebuffer1111/Y (sky130_fd_sc_hd__inv_4)
          0.037    1.610 v rebuffer1112/Y (sky130_fd_sc_hd__inv_6)
          0.091    1.701 v output9526/X (sky130_fd_sc_hd__buf_1)
          0.000    1.701 v m_keep[0] (out)
                   1.701   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.260    1.260   clock network delay (propagated)
          0.050    1.310   clock uncertainty
          0.000    1.310   clock reconvergence pessimism
                   1.310 ^ core.lanes[0].segment.gradient_x_size[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.310   output external delay
                   1.310   data required time
                   0.391   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 20.307 ns, core.linebuf.buffers[3].sram.macro/dout0[16] to core.linebuf.read_registers[3].word[16]$_DFF_P_/D
          Delay     Time   Description
         20.000   20.000   clock clk_pix (fall edge)
          1.202   21.202   clock network delay (propagated)
          0.000   21.202 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.363   21.565 ^ core.linebuf.buffers[3].sram.macro/dout0[16] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.080   21.646 ^ rebuffer8401/X (sky130_fd_sc_hd__buf_2)
          0.001   21.647 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  21.647   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.383    1.383   clock network delay (propagated)
          0.050    1.433   clock uncertainty
         -0.051    1.382   clock reconvergence pessimism
                   1.382 ^ core.linebuf.read_registers[3].word[16]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.042    1.340   library hold time
                   1.340   data required time
                  20.307   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.311 ns, core.linebuf.write_enable[2]$_DFF_PP0_/Q to core.linebuf.buffers[2].sram.macro/web0
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.269    1.269   clock network delay (propagated)
          0.000    1.269 ^ core.linebuf.write_enable[2]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.252    1.521 ^ core.linebuf.write_enable[2]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.048    1.568 v core.linebuf.buffers[2].sram._046_/Y (sky130_fd_sc_hd__inv_6)
          0.010    1.578 v core.linebuf.buffers[2].sram.macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.578   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.383    1.383   clock network delay (propagated)
          0.050    1.433   clock uncertainty
         -0.110    1.323   clock reconvergence pessimism
                   1.323 ^ core.linebuf.buffers[2].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.267   library hold time
                   1.267   data required time
                   0.311   slack (MET)

   Reset recovery and removal
   No hold checks in this class.

Power
-----

.. code-block:: text

   Power, sign-off run build/signoff/rsc_lp, check status pass

   annotated: pass, 100 % (at least 95), of 150356 pins
   total: pass, 92.15 mW on the run test=workload, mode func, corner tt_025C_1v80
   period/clk_pix: pass, the workload test=workload runs clk_pix at 11 ns, and the mode func signs it off at 11 ns
   period/clk_fab: pass, the workload test=workload runs clk_fab at 11.111 ns, and the mode func signs it off at 11.111 ns

   power_mw: 92.14866759597298
   internal_power_mw: 30.358011788308623
   switching_power_mw: 13.683454218972127
   leakage_power_mw: 0.1072015255458782
   clock_power_mw: 10.04836845829149
   sequential_power_mw: 13.87375376219213
   combinational_power_mw: 9.727747039587598
   macro_power_mw: 58.49879833590239
   workload_ns: 578605.5
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

.. code-block:: text

   Static IR drop, sign-off run build/signoff/rsc_lp, check status pass

   drop/vccd1: pass, 0.049 % (at most 2), 0.882 mV at core.linebuf.buffers[1].sram.macro (537.97, 240.91)
   drop/vssd1: pass, 0.048944 % (at most 2), 0.881 mV at core.linebuf.buffers[0].sram.macro (537.97, 1524.37)

   vccd1 at 1.800 V, worst drop on the grid 0.882 mV, 295922 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.882      0.0490     537.97    240.91  core.linebuf.buffers[1].sram.macro (vccd1, li1)
       0.830      0.0461    1397.25    240.91  core.linebuf.buffers[3].sram.macro (vccd1, li1)
       0.822      0.0457    2256.53    240.91  core.linebuf.buffers[5].sram.macro (vccd1, li1)
       0.611      0.0339     537.97   1524.37  core.linebuf.buffers[0].sram.macro (vccd1, li1)
       0.580      0.0322    1397.25   1524.37  core.linebuf.buffers[2].sram.macro (vccd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.125      0.0069    1395.18    742.56  clkbuf_7_20__f_clk_pix (VPWR, li1)
       0.121      0.0067    1391.96    742.56  core.lanes[0].segment.gradient_x[0]$_DFF_P_ (VPWR, li1)
       0.115      0.0064    1389.20    742.56  clkbuf_6_19_0_clk_pix (VPWR, li1)
       0.109      0.0061    1387.36    742.56  FILLER_261_2971 (VPWR, li1)
       0.108      0.0060    1419.10    884.00  clkbuf_2_0_0_clk_pix (VPWR, li1)

   vssd1 at 0.000 V, worst drop on the grid 0.881 mV, 295922 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.881      0.0489     537.97   1524.37  core.linebuf.buffers[0].sram.macro (vssd1, li1)
       0.836      0.0464    1397.25   1524.37  core.linebuf.buffers[2].sram.macro (vssd1, li1)
       0.825      0.0458    2256.53   1524.37  core.linebuf.buffers[4].sram.macro (vssd1, li1)
       0.615      0.0342     537.97    240.91  core.linebuf.buffers[1].sram.macro (vssd1, li1)
       0.579      0.0322    1397.25    240.91  core.linebuf.buffers[3].sram.macro (vssd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.115      0.0064    1395.18    745.28  DECAP_2322 (VGND, li1)
       0.115      0.0064    1395.18    745.28  clkbuf_7_20__f_clk_pix (VGND, li1)
       0.113      0.0063    1400.01    745.28  FILLER_261_2999 (VGND, li1)
       0.113      0.0063    1400.93    745.28  FILLER_261_3001 (VGND, li1)
       0.113      0.0063    1400.47    744.99  TAP_TAPCELL_ROW_261_11626 (VGND, li1)

DRC and LVS
-----------

.. code-block:: text

   DRC and LVS, sign-off run build/signoff/rsc_lp, verdict PASS

   DRC: pass, 1837.8 s
     drc_violations: 0
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 236 KLayout rules; markers in /var/cache/rsc-build/signoff/rsc_lp/drc
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
     note: density was not checked

   LVS: pass, 951.7 s
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     gds/macros: pass, 0 macros differ from their own GDS files
     macro/sky130_sram_2kbyte_1rw1r_32x512_8: pass, 0 faults at the macro's edge
     opens: pass, 0 opens
     shorts: pass, 0 shorts
     cell_pins: pass, 0 LEF pins have no label in their cell's layout
     ports: pass, 0 port faults
     devices: pass, 0 devices or device layers are drawn outside the netlist's cells
     top/rsc: pass, compared 295922 instances, 40320 nets and 89 ports
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The placement density picture is ``build/rsc_lp/flow/reports/placement_density.png``.
