Clock insertion delay and skew
------------------------------

.. code-block:: text

   Clock insertion delay and skew, mode func, corner ss_100C_1v60
   Parasitics build/rsc_lp_compact/handoff/rsc_slow.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     3.683    3.923    3.809    0.240     3.333    3.550    3.446    0.217
   clk_pix  spares         66     3.716    3.891    3.777    0.175     3.362    3.520    3.417    0.158
   clk_pix  macros          6     3.630    3.824    3.730    0.194     3.284    3.459    3.375    0.175
   clk_pix  all          6890     3.630    3.923    3.808    0.293     3.284    3.550    3.446    0.265
   clk_fab  registers     598     2.001    2.130    2.082    0.129     1.810    1.927    1.884    0.117
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     2.001    2.130    2.082    0.129     1.810    1.927    1.884    0.117

   Clock insertion delay and skew, mode shift, corner ss_100C_1v60: the same as in mode func

   Clock insertion delay and skew, mode func, corner tt_025C_1v80
   Parasitics build/rsc_lp_compact/handoff/rsc_typical.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.977    2.138    2.078    0.161     1.788    1.934    1.880    0.146
   clk_pix  spares         66     2.046    2.118    2.074    0.072     1.851    1.916    1.877    0.065
   clk_pix  macros          6     1.966    2.057    2.013    0.090     1.779    1.861    1.822    0.082
   clk_pix  all          6890     1.966    2.138    2.078    0.172     1.779    1.934    1.880    0.155
   clk_fab  registers     598     1.094    1.153    1.129    0.059     0.990    1.043    1.021    0.053
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.094    1.153    1.129    0.059     0.990    1.043    1.021    0.053

   Clock insertion delay and skew, mode shift, corner tt_025C_1v80: the same as in mode func

   Clock insertion delay and skew, mode func, corner ff_n40C_1v95
   Parasitics build/rsc_lp_compact/handoff/rsc_fast.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.296    1.413    1.375    0.118     1.172    1.279    1.244    0.106
   clk_pix  spares         66     1.362    1.402    1.378    0.040     1.233    1.269    1.247    0.036
   clk_pix  macros          6     1.295    1.348    1.323    0.053     1.172    1.219    1.197    0.048
   clk_pix  all          6890     1.295    1.413    1.375    0.118     1.172    1.279    1.244    0.107
   clk_fab  registers     598     0.727    0.764    0.748    0.036     0.658    0.691    0.677    0.033
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.727    0.764    0.748    0.036     0.658    0.691    0.677    0.033

   Clock insertion delay and skew, mode shift, corner ff_n40C_1v95: the same as in mode func

Worst paths by class
--------------------

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_lp_compact/timing/func/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15012       1.843       1.973
   Input to register                                           88       1.533       1.983
   Register to output                                          30       3.011       3.587
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       3.598       3.621
   SRAM address and data (into a macro's input pin)           258       5.436       6.173
   Reset recovery and removal                                3443       2.698       2.702

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42       2.842
   To s_* outputs                                               1       4.299
   From m_* inputs                                             36       1.533
   To m_* outputs                                              25       3.531

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode func, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_lp_compact/timing/func/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15011       0.099       0.117
   Input to register                                           73       0.081       0.107
   Register to output                                          30       0.367       0.383
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       5.707       5.716
   SRAM address and data (into a macro's input pin)           258       0.329       0.354
   Reset recovery and removal                                3439       0.146       0.162

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.081
   To s_* outputs                                               1       0.392
   From m_* inputs                                             27       0.130
   To m_* outputs                                              25       0.367

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst setup paths by class, mode shift, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_lp_compact/timing/shift/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15006      29.973      30.103
   Input to register                                           86      26.264      26.861
   Register to output                                          38      25.626      26.634
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      17.228      17.251
   SRAM address and data (into a macro's input pin)           252      33.566      34.303
   Reset recovery and removal                                3443      32.064      32.065

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42      30.865
   To s_* outputs                                               1      32.321
   From m_* inputs                                             36      29.663
   To m_* outputs                                              25      31.661

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode shift, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_lp_compact/timing/shift/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     15005       0.099       0.117
   Input to register                                           73       0.081       0.107
   Register to output                                          38       0.367       0.383
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      20.207      20.216
   SRAM address and data (into a macro's input pin)           252       0.329       0.354
   Reset recovery and removal                                   0           -           -

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             38       0.081
   To s_* outputs                                               1       0.392
   From m_* inputs                                             27       0.130
   To m_* outputs                                              25       0.367

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

Worst setup path of each class, func
------------------------------------

.. code-block:: text

   Register to register
   setup slack 1.843 ns, core.lanes[1].segment.view_offset[6]$_DFF_P_/Q to core.lanes[1].segment.gradient_x[9]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.763    3.763   clock network delay (propagated)
          0.000    3.763 ^ core.lanes[1].segment.view_offset[6]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.815    4.578 ^ core.lanes[1].segment.view_offset[6]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.432    5.010 ^ rebuffer802/X (sky130_fd_sc_hd__buf_2)
          0.281    5.291 v core.lanes[1].segment._0686_/Y (sky130_fd_sc_hd__inv_2)
          0.166    5.456 ^ core.lanes[1].segment._0687_/Y (sky130_fd_sc_hd__nand2_1)
          0.148    5.605 v core.lanes[1].segment._1153_/Y (sky130_fd_sc_hd__nand2_1)
          0.316    5.921 ^ core.lanes[1].segment._1155_/Y (sky130_fd_sc_hd__nor2_1)
          0.465    6.386 ^ core.lanes[1].segment._1176_/COUT (sky130_fd_sc_hd__fa_1)
          0.375    6.761 ^ core.lanes[1].segment._1177_/COUT (sky130_fd_sc_hd__fa_1)
          0.327    7.088 ^ core.lanes[1].segment._1178_/COUT (sky130_fd_sc_hd__fa_1)
          0.102    7.191 v core.lanes[1].segment._1179_/Y (sky130_fd_sc_hd__inv_1)
          0.731    7.921 v core.lanes[1].segment._1180_/COUT (sky130_fd_sc_hd__fa_2)
          0.910    8.831 v core.lanes[1].segment._1181_/COUT (sky130_fd_sc_hd__fa_1)
          0.918    9.748 v core.lanes[1].segment._1185_/COUT (sky130_fd_sc_hd__fa_1)
          0.935   10.684 v core.lanes[1].segment._1189_/COUT (sky130_fd_sc_hd__fa_1)
          0.975   11.659 v core.lanes[1].segment._1193_/COUT (sky130_fd_sc_hd__fa_1)
          0.338   11.997 v core.lanes[1].segment._1311_/X (sky130_fd_sc_hd__xor2_1)
          0.000   11.997 v core.lanes[1].segment.gradient_x[9]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  11.997   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.381   14.381   clock network delay (propagated)
         -0.330   14.051   clock uncertainty
          0.237   14.288   clock reconvergence pessimism
                  14.288 ^ core.lanes[1].segment.gradient_x[9]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.448   13.840   library setup time
                  13.840   data required time
                   1.843   slack (MET)

   Input to register
   setup slack 1.533 ns, m_ready to core.output_unit.count[4]$_DFF_PP0_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.769    3.769   clock network delay (propagated)
          5.200    8.969 v input external delay
          0.082    9.051 v m_ready (in)
          0.257    9.308 v hold11203/X (sky130_fd_sc_hd__clkbuf_4)
          0.254    9.562 v rebuffer9428/X (sky130_fd_sc_hd__buf_6)
          0.402    9.964 v core.output_unit._0430_/X (sky130_fd_sc_hd__o32a_2)
          0.278   10.242 ^ core.output_unit._0431_/Y (sky130_fd_sc_hd__inv_4)
          0.265   10.507 v core.output_unit._0572_/X (sky130_fd_sc_hd__xor2_1)
          0.313   10.819 ^ core.output_unit._0573_/Y (sky130_fd_sc_hd__nor2_1)
          0.259   11.078 v core.output_unit._0574_/Y (sky130_fd_sc_hd__nand2_1)
          0.328   11.406 ^ core.output_unit._0576_/Y (sky130_fd_sc_hd__nor2_1)
          0.214   11.620 v core.output_unit._0578_/Y (sky130_fd_sc_hd__nand2_1)
          0.231   11.851 v core.output_unit._0783_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   11.851 v core.output_unit.count[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                  11.851   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.360   14.360   clock network delay (propagated)
         -0.330   14.030   clock uncertainty
          0.000   14.030   clock reconvergence pessimism
                  14.030 ^ core.output_unit.count[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.646   13.384   library setup time
                  13.384   data required time
                   1.533   slack (MET)

   Register to output
   output setup slack 3.011 ns, config_registers.st_config_valid$_DFF_PP0_/Q to st_config_valid
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.746    3.746   clock network delay (propagated)
          0.000    3.746 ^ config_registers.st_config_valid$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.904    4.650 ^ config_registers.st_config_valid$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.410    5.060 ^ load_slew9686/X (sky130_fd_sc_hd__buf_2)
          0.419    5.479 ^ rebuffer8232/X (sky130_fd_sc_hd__clkbuf_4)
          0.205    5.684 v rebuffer1093/Y (sky130_fd_sc_hd__inv_1)
          0.200    5.884 ^ rebuffer1094/Y (sky130_fd_sc_hd__inv_4)
          0.343    6.228 ^ output9663/X (sky130_fd_sc_hd__buf_1)
          0.001    6.229 ^ st_config_valid (out)
                   6.229   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.769   14.769   clock network delay (propagated)
         -0.330   14.439   clock uncertainty
          0.000   14.439   clock reconvergence pessimism
                  14.439 ^ core.window.prior_byte[30]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -5.200    9.239   output external delay
                   9.239   data required time
                   3.011   slack (MET)

   Input to output
   No setup checks in this class.

   SRAM read (from a macro's clock pin)
   setup slack 3.598 ns, core.linebuf.buffers[4].sram.macro/dout0[19] to core.linebuf.read_registers[4].word[19]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          3.483    8.983   clock network delay (propagated)
          0.000    8.983 v core.linebuf.buffers[4].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.489    9.472 v core.linebuf.buffers[4].sram.macro/dout0[19] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.217    9.689 v max_cap9749/X (sky130_fd_sc_hd__buf_2)
          0.212    9.902 ^ rebuffer2083/Y (sky130_fd_sc_hd__inv_2)
          0.205   10.107 v rebuffer2084/Y (sky130_fd_sc_hd__inv_4)
          0.008   10.115 v core.linebuf.read_registers[4].word[19]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  10.115   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.355   14.355   clock network delay (propagated)
         -0.330   14.025   clock uncertainty
          0.139   14.163   clock reconvergence pessimism
                  14.163 ^ core.linebuf.read_registers[4].word[19]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.450   13.713   library setup time
                  13.713   data required time
                   3.598   slack (MET)

   SRAM address and data (into a macro's input pin)
   setup slack 5.436 ns, core.linebuf.write_enable[0]$_DFF_PP0_/Q to core.linebuf.buffers[0].sram.macro/addr0[8]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.785    3.785   clock network delay (propagated)
          0.000    3.785 ^ core.linebuf.write_enable[0]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
          1.187    4.972 v core.linebuf.write_enable[0]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_4)
          0.312    5.284 ^ rebuffer8119/Y (sky130_fd_sc_hd__inv_2)
          0.246    5.531 v rebuffer8120/Y (sky130_fd_sc_hd__inv_2)
          0.279    5.810 ^ rebuffer9523/Y (sky130_fd_sc_hd__inv_4)
          0.242    6.052 v core.linebuf.buffers[0].sram._046_/Y (sky130_fd_sc_hd__inv_2)
          0.543    6.595 v core.linebuf.buffers[0].sram._055_/X (sky130_fd_sc_hd__a22o_2)
          0.386    6.981 v load_slew9840/X (sky130_fd_sc_hd__clkbuf_4)
          0.143    7.125 ^ rebuffer2878/Y (sky130_fd_sc_hd__inv_1)
          0.317    7.442 ^ load_slew9912/X (sky130_fd_sc_hd__buf_2)
          0.219    7.661 v rebuffer2876/Y (sky130_fd_sc_hd__inv_1)
          0.449    8.110 ^ rebuffer2877/Y (sky130_fd_sc_hd__bufinv_8)
          0.346    8.456 ^ load_slew9976/X (sky130_fd_sc_hd__buf_2)
          0.183    8.640 v rebuffer2879/Y (sky130_fd_sc_hd__inv_1)
          0.001    8.641 v core.linebuf.buffers[0].sram.macro/addr0[8] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   8.641   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.349   14.349   clock network delay (propagated)
         -0.330   14.019   clock uncertainty
          0.160   14.180   clock reconvergence pessimism
                  14.180 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.103   14.077   library setup time
                  14.077   data required time
                   5.436   slack (MET)

   Reset recovery and removal
   recovery slack 2.698 ns, pix_reset.second_stage$_DFF_PN0_/Q to core.output_unit.count[3]$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.739    3.739   clock network delay (propagated)
          0.000    3.739 ^ pix_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.676    4.416 ^ pix_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.254    4.669 ^ _4486_/X (sky130_fd_sc_hd__mux2_1)
          0.195    4.865 ^ rebuffer7394/X (sky130_fd_sc_hd__clkbuf_1)
          0.258    5.123 ^ load_slew11287/X (sky130_fd_sc_hd__buf_6)
          0.267    5.390 ^ load_slew10038/X (sky130_fd_sc_hd__buf_6)
          0.287    5.677 ^ rebuffer7659/X (sky130_fd_sc_hd__buf_6)
          0.286    5.963 ^ load_slew9774/X (sky130_fd_sc_hd__buf_6)
          0.322    6.285 ^ rebuffer7397/X (sky130_fd_sc_hd__buf_6)
          0.451    6.736 ^ rebuffer7431/X (sky130_fd_sc_hd__clkbuf_16)
          0.421    7.157 ^ rebuffer7702/X (sky130_fd_sc_hd__buf_6)
          0.441    7.598 ^ rebuffer7396/X (sky130_fd_sc_hd__clkbuf_16)
          0.428    8.027 ^ rebuffer7520/X (sky130_fd_sc_hd__buf_4)
          0.390    8.417 ^ rebuffer7524/X (sky130_fd_sc_hd__buf_4)
          0.389    8.806 ^ rebuffer7519/X (sky130_fd_sc_hd__buf_6)
          0.387    9.193 ^ rebuffer7696/X (sky130_fd_sc_hd__buf_4)
          0.304    9.497 ^ rebuffer7553/X (sky130_fd_sc_hd__buf_2)
          0.293    9.790 ^ load_slew10017/X (sky130_fd_sc_hd__buf_6)
          0.281   10.071 ^ load_slew11295/X (sky130_fd_sc_hd__clkbuf_2)
          0.195   10.266 ^ rebuffer7549/X (sky130_fd_sc_hd__clkbuf_1)
          0.174   10.440 ^ rebuffer7548/X (sky130_fd_sc_hd__clkbuf_1)
          0.226   10.666 ^ load_slew10027/X (sky130_fd_sc_hd__clkbuf_1)
          0.323   10.989 ^ load_slew11296/X (sky130_fd_sc_hd__buf_8)
          0.378   11.367 ^ rebuffer7668/X (sky130_fd_sc_hd__buf_6)
          0.442   11.809 ^ rebuffer7672/X (sky130_fd_sc_hd__buf_4)
          0.005   11.814 ^ core.output_unit.count[3]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                  11.814   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.354   14.354   clock network delay (propagated)
         -0.330   14.024   clock uncertainty
          0.120   14.144   clock reconvergence pessimism
                  14.144 ^ core.output_unit.count[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.368   14.512   library recovery time
                  14.512   data required time
                   2.698   slack (MET)

Worst hold path of each class, func
-----------------------------------

.. code-block:: text

   Register to register
   hold slack 0.099 ns, core.linebuf.read_registers[3].word[31]$_DFF_P_/Q to core.linebuf.read_registers[5].word[1]$_DFF_P_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.209    1.209   clock network delay (propagated)
          0.000    1.209 ^ core.linebuf.read_registers[3].word[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.210    1.419 ^ core.linebuf.read_registers[3].word[31]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.419 ^ core.linebuf.read_registers[5].word[1]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                   1.419   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.378    1.378   clock network delay (propagated)
          0.050    1.428   clock uncertainty
         -0.044    1.383   clock reconvergence pessimism
                   1.383 ^ core.linebuf.read_registers[5].word[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.064    1.320   library hold time
                   1.320   data required time
                   0.099   slack (MET)

   Input to register
   hold slack 0.081 ns, s_data[29] to input_fifo.stage_word[29]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.690    0.690   clock network delay (propagated)
          0.000    0.690 ^ input external delay
          0.038    0.728 ^ s_data[29] (in)
          0.122    0.850 ^ rebuffer7874/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    0.851 ^ input_fifo.stage_word[29]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.851   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.767    0.767   clock network delay (propagated)
          0.050    0.817   clock uncertainty
          0.000    0.817   clock reconvergence pessimism
                   0.817 ^ input_fifo.stage_word[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.047    0.770   library hold time
                   0.770   data required time
                   0.081   slack (MET)

   Register to output
   output hold slack 0.367 ns, core.output_unit.m_frame_last$_DFFE_PP0P_/Q to m_frame_last
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.262    1.262   clock network delay (propagated)
          0.000    1.262 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.211    1.474 v core.output_unit.m_frame_last$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.112    1.586 v rebuffer1080/X (sky130_fd_sc_hd__clkbuf_4)
          0.089    1.675 v output9644/X (sky130_fd_sc_hd__buf_1)
          0.000    1.676 v m_frame_last (out)
                   1.676   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.259    1.259   clock network delay (propagated)
          0.050    1.309   clock uncertainty
          0.000    1.309   clock reconvergence pessimism
                   1.309 ^ config_registers.phases[12].vertical_taps[3].coefficient[6]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.000    1.309   output external delay
                   1.309   data required time
                   0.367   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 5.707 ns, core.linebuf.buffers[2].sram.macro/dout0[21] to core.linebuf.read_registers[2].word[21]$_DFF_P_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          1.124    6.624   clock network delay (propagated)
          0.000    6.624 v core.linebuf.buffers[2].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.358    6.982 ^ core.linebuf.buffers[2].sram.macro/dout0[21] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.069    7.051 ^ rebuffer8407/X (sky130_fd_sc_hd__buf_2)
          0.001    7.051 ^ core.linebuf.read_registers[2].word[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   7.051   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.372    1.372   clock network delay (propagated)
          0.050    1.422   clock uncertainty
         -0.037    1.384   clock reconvergence pessimism
                   1.384 ^ core.linebuf.read_registers[2].word[21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.040    1.344   library hold time
                   1.344   data required time
                   5.707   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.329 ns, core.linebuf.write_enable[3]$_DFF_PP0_/Q to core.linebuf.buffers[3].sram.macro/web0
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.278    1.278   clock network delay (propagated)
          0.000    1.278 ^ core.linebuf.write_enable[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.254    1.531 ^ core.linebuf.write_enable[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
          0.054    1.585 v rebuffer811/Y (sky130_fd_sc_hd__inv_2)
          0.001    1.586 v core.linebuf.buffers[3].sram.macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.586   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.369    1.369   clock network delay (propagated)
          0.050    1.419   clock uncertainty
         -0.106    1.313   clock reconvergence pessimism
                   1.313 ^ core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.257   library hold time
                   1.257   data required time
                   0.329   slack (MET)

   Reset recovery and removal
   removal slack 0.146 ns, fab_reset.second_stage$_DFF_PN0_/Q to input_fifo.stage_valid$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.696    0.696   clock network delay (propagated)
          0.000    0.696 ^ fab_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.209    0.905 ^ fab_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.052    0.957 ^ hold11239/X (sky130_fd_sc_hd__clkbuf_1)
          0.172    1.129 ^ input_fifo._0944_/X (sky130_fd_sc_hd__mux2_2)
          0.001    1.130 ^ input_fifo.stage_valid$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                   1.130   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.759    0.759   clock network delay (propagated)
          0.050    0.809   clock uncertainty
         -0.040    0.769   clock reconvergence pessimism
                   0.769 ^ input_fifo.stage_valid$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.216    0.984   library removal time
                   0.984   data required time
                   0.146   slack (MET)

Worst hold path of each class, shift
------------------------------------

.. code-block:: text

   Register to register
   hold slack 0.099 ns, core.linebuf.read_registers[3].word[31]$_DFF_P_/Q to core.linebuf.read_registers[5].word[1]$_DFF_P_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.209    1.209   clock network delay (propagated)
          0.000    1.209 ^ core.linebuf.read_registers[3].word[31]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.210    1.419 ^ core.linebuf.read_registers[3].word[31]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.419 ^ core.linebuf.read_registers[5].word[1]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                   1.419   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.378    1.378   clock network delay (propagated)
          0.050    1.428   clock uncertainty
         -0.044    1.383   clock reconvergence pessimism
                   1.383 ^ core.linebuf.read_registers[5].word[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.064    1.320   library hold time
                   1.320   data required time
                   0.099   slack (MET)

   Input to register
   hold slack 0.081 ns, s_data[29] to input_fifo.stage_word[29]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.690    0.690   clock network delay (propagated)
          0.000    0.690 ^ input external delay
          0.038    0.728 ^ s_data[29] (in)
          0.122    0.850 ^ rebuffer7874/X (sky130_fd_sc_hd__clkbuf_2)
          0.002    0.851 ^ input_fifo.stage_word[29]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                   0.851   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.767    0.767   clock network delay (propagated)
          0.050    0.817   clock uncertainty
          0.000    0.817   clock reconvergence pessimism
                   0.817 ^ input_fifo.stage_word[29]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.047    0.770   library hold time
                   0.770   data required time
                   0.081   slack (MET)

   Register to output
   output hold slack 0.367 ns, core.output_unit.m_frame_last$_DFFE_PP0P_/Q to m_frame_last
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.262    1.262   clock network delay (propagated)
          0.000    1.262 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.211    1.474 v core.output_unit.m_frame_last$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.112    1.586 v rebuffer1080/X (sky130_fd_sc_hd__clkbuf_4)
          0.089    1.675 v output9644/X (sky130_fd_sc_hd__buf_1)
          0.000    1.676 v m_frame_last (out)
                   1.676   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.259    1.259   clock network delay (propagated)
          0.050    1.309   clock uncertainty
          0.000    1.309   clock reconvergence pessimism
                   1.309 ^ config_registers.phases[12].vertical_taps[3].coefficient[6]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.000    1.309   output external delay
                   1.309   data required time
                   0.367   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 20.207 ns, core.linebuf.buffers[2].sram.macro/dout0[21] to core.linebuf.read_registers[2].word[21]$_DFF_P_/D
          Delay     Time   Description
         20.000   20.000   clock clk_pix (fall edge)
          1.124   21.124   clock network delay (propagated)
          0.000   21.124 v core.linebuf.buffers[2].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.358   21.482 ^ core.linebuf.buffers[2].sram.macro/dout0[21] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.069   21.551 ^ rebuffer8407/X (sky130_fd_sc_hd__buf_2)
          0.001   21.551 ^ core.linebuf.read_registers[2].word[21]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  21.551   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.372    1.372   clock network delay (propagated)
          0.050    1.422   clock uncertainty
         -0.037    1.384   clock reconvergence pessimism
                   1.384 ^ core.linebuf.read_registers[2].word[21]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.040    1.344   library hold time
                   1.344   data required time
                  20.207   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.329 ns, core.linebuf.write_enable[3]$_DFF_PP0_/Q to core.linebuf.buffers[3].sram.macro/web0
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.278    1.278   clock network delay (propagated)
          0.000    1.278 ^ core.linebuf.write_enable[3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.254    1.531 ^ core.linebuf.write_enable[3]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_2)
          0.054    1.585 v rebuffer811/Y (sky130_fd_sc_hd__inv_2)
          0.001    1.586 v core.linebuf.buffers[3].sram.macro/web0 (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.586   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.369    1.369   clock network delay (propagated)
          0.050    1.419   clock uncertainty
         -0.106    1.313   clock reconvergence pessimism
                   1.313 ^ core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.257   library hold time
                   1.257   data required time
                   0.329   slack (MET)

   Reset recovery and removal
   No hold checks in this class.

Power
-----

.. code-block:: text

   Power, sign-off run build/signoff/rsc_lp_compact, check status pass

   annotated: pass, 100 % (at least 95), of 150182 pins
   total: pass, 90.46 mW on the run test=workload, mode func, corner tt_025C_1v80
   period/clk_pix: pass, the workload test=workload runs clk_pix at 11 ns, and the mode func signs it off at 11 ns
   period/clk_fab: pass, the workload test=workload runs clk_fab at 11.111 ns, and the mode func signs it off at 11.111 ns

   power_mw: 90.46329992961178
   internal_power_mw: 29.519234977527567
   switching_power_mw: 12.837229393949391
   leakage_power_mw: 0.10683575612800336
   clock_power_mw: 8.993484609404522
   sequential_power_mw: 13.854713136795983
   combinational_power_mw: 9.134787690232764
   macro_power_mw: 58.48031449317932
   workload_ns: 578605.5
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

.. code-block:: text

   Static IR drop, sign-off run build/signoff/rsc_lp_compact, check status pass

   drop/vccd1: pass, 0.050333 % (at most 2), 0.906 mV at core.linebuf.buffers[0].sram.macro (426.65, 1241.49)
   drop/vssd1: pass, 0.034167 % (at most 2), 0.615 mV at core.linebuf.buffers[1].sram.macro (426.65, 240.91)

   vccd1 at 1.800 V, worst drop on the grid 0.906 mV, 164583 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.906      0.0503     426.65   1241.49  core.linebuf.buffers[0].sram.macro (vccd1, li1)
       0.881      0.0489     426.65    240.91  core.linebuf.buffers[1].sram.macro (vccd1, li1)
       0.860      0.0478    1174.61   1241.49  core.linebuf.buffers[2].sram.macro (vccd1, li1)
       0.848      0.0471    1922.57   1241.49  core.linebuf.buffers[4].sram.macro (vccd1, li1)
       0.830      0.0461    1174.61    240.91  core.linebuf.buffers[3].sram.macro (vccd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.136      0.0076    1937.06    563.04  DECAP_105 (VPWR, li1)
       0.136      0.0076    1936.60    563.04  clkbuf_6_16__f_clk_pix (VPWR, li1)
       0.136      0.0076    1935.45    563.04  core.lanes[0].hfilter._4848_ (VPWR, li1)
       0.131      0.0073    1933.61    563.04  core.lanes[0].hfilter._4876_ (VPWR, li1)
       0.127      0.0071    1847.36    693.60  FILLER_242_3971 (VPWR, li1)

   vssd1 at 0.000 V, worst drop on the grid 0.615 mV, 164583 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.615      0.0342     426.65    240.91  core.linebuf.buffers[1].sram.macro (vssd1, li1)
       0.614      0.0341     426.65   1241.49  core.linebuf.buffers[0].sram.macro (vssd1, li1)
       0.583      0.0324    1174.61   1241.49  core.linebuf.buffers[2].sram.macro (vssd1, li1)
       0.579      0.0322    1174.61    240.91  core.linebuf.buffers[3].sram.macro (vssd1, li1)
       0.574      0.0319    1922.57   1241.49  core.linebuf.buffers[4].sram.macro (vssd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.160      0.0089     397.90    592.96  clkbuf_6_1__f_clk_pix (VGND, li1)
       0.152      0.0084     400.66    592.96  sram_clock_buffer_110040 (VGND, li1)
       0.140      0.0078     616.86    658.24  DECAP_3123 (VGND, li1)
       0.140      0.0078     617.32    658.24  clkbuf_6_0__f_clk_pix (VGND, li1)
       0.129      0.0072    1671.64    609.28  clkbuf_6_14__f_clk_pix (VGND, li1)

DRC and LVS
-----------

.. code-block:: text

   DRC and LVS, sign-off run build/signoff/rsc_lp_compact, verdict PASS

   DRC: pass, 1273.9 s
     drc_violations: 0
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 236 KLayout rules; markers in /var/cache/rsc-build/signoff/rsc_lp_compact/drc
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
     note: density was not checked

   LVS: pass, 659.8 s
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     gds/macros: pass, 0 macros differ from their own GDS files
     macro/sky130_sram_2kbyte_1rw1r_32x512_8: pass, 0 faults at the macro's edge
     opens: pass, 0 opens
     shorts: pass, 0 shorts
     cell_pins: pass, 0 LEF pins have no label in their cell's layout
     ports: pass, 0 port faults
     devices: pass, 0 devices or device layers are drawn outside the netlist's cells
     top/rsc: pass, compared 164583 instances, 40250 nets and 89 ports
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The placement density picture is ``build/rsc_lp_compact/flow/reports/placement_density.png``.
