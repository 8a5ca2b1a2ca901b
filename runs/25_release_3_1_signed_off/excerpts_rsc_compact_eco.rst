Clock insertion delay and skew
------------------------------

.. code-block:: text

   Clock insertion delay and skew, mode func, corner ss_100C_1v60
   Parasitics build/rsc_compact_eco/handoff/rsc_slow.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     3.299    3.555    3.400    0.256     2.985    3.217    3.076    0.231
   clk_pix  spares         66     3.299    3.444    3.346    0.144     2.985    3.116    3.028    0.131
   clk_pix  macros          6     3.276    3.453    3.354    0.176     2.964    3.124    3.034    0.160
   clk_pix  all          6890     3.276    3.555    3.399    0.279     2.964    3.217    3.076    0.252
   clk_fab  registers     598     1.668    1.706    1.694    0.038     1.509    1.543    1.533    0.034
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     1.668    1.706    1.694    0.038     1.509    1.543    1.533    0.034

   Clock insertion delay and skew, mode shift, corner ss_100C_1v60: the same as in mode func

   Clock insertion delay and skew, mode func, corner tt_025C_1v80
   Parasitics build/rsc_compact_eco/handoff/rsc_typical.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.819    1.938    1.865    0.119     1.646    1.753    1.688    0.108
   clk_pix  spares         66     1.822    1.892    1.844    0.070     1.648    1.711    1.668    0.063
   clk_pix  macros          6     1.809    1.892    1.850    0.083     1.636    1.712    1.673    0.075
   clk_pix  all          6890     1.809    1.938    1.865    0.129     1.636    1.753    1.687    0.117
   clk_fab  registers     598     0.928    0.951    0.944    0.023     0.840    0.861    0.854    0.021
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.928    0.951    0.944    0.023     0.840    0.861    0.854    0.021

   Clock insertion delay and skew, mode shift, corner tt_025C_1v80: the same as in mode func

   Clock insertion delay and skew, mode func, corner ff_n40C_1v95
   Parasitics build/rsc_compact_eco/handoff/rsc_fast.spef
                               late arrival                         early arrival
   clock    sinks       count       min      max     mean     skew       min      max     mean     skew
   clk_pix  registers    6818     1.211    1.283    1.240    0.072     1.095    1.161    1.122    0.065
   clk_pix  spares         66     1.215    1.262    1.229    0.047     1.099    1.142    1.112    0.043
   clk_pix  macros          6     1.204    1.260    1.231    0.056     1.089    1.140    1.114    0.050
   clk_pix  all          6890     1.204    1.283    1.240    0.079     1.089    1.161    1.122    0.071
   clk_fab  registers     598     0.623    0.639    0.634    0.016     0.564    0.578    0.573    0.014
   clk_fab  spares          0
   clk_fab  macros          0
   clk_fab  all           598     0.623    0.639    0.634    0.016     0.564    0.578    0.573    0.014

   Clock insertion delay and skew, mode shift, corner ff_n40C_1v95: the same as in mode func

Worst paths by class
--------------------

.. code-block:: text

   Worst setup paths by class, mode func, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_compact_eco/timing/func/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16229       1.345       1.538
   Input to register                                           88       1.641       2.074
   Register to output                                          30       3.194       3.468
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       2.955       2.999
   SRAM address and data (into a macro's input pin)           258       5.389       6.417
   Reset recovery and removal                                3443       4.246       4.273

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42       2.906
   To s_* outputs                                               1       3.911
   From m_* inputs                                             36       1.641
   To m_* outputs                                              25       3.194

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode func, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_compact_eco/timing/func/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16236       0.123       0.138
   Input to register                                           65       0.085       0.089
   Register to output                                          30       0.334       0.360
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192       5.733       5.737
   SRAM address and data (into a macro's input pin)           258       0.329       0.356
   Reset recovery and removal                                3439       0.127       0.182

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             34       0.085
   To s_* outputs                                               1       0.489
   From m_* inputs                                             23       0.154
   To m_* outputs                                              25       0.334

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst setup paths by class, mode shift, corner ss_100C_1v60, as sign-off timed them
   Inputs from build/signoff/rsc_compact_eco/timing/shift/ss_100C_1v60/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16031      29.475      29.668
   Input to register                                           86      26.532      26.846
   Register to output                                          38      24.114      26.186
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      16.585      16.629
   SRAM address and data (into a macro's input pin)           252      33.519      34.547
   Reset recovery and removal                                3443      32.952      32.979

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             42      30.929
   To s_* outputs                                               1      31.934
   From m_* inputs                                             36      29.771
   To m_* outputs                                              25      31.324

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

   Worst hold paths by class, mode shift, corner ff_n40C_1v95, as sign-off timed them
   Inputs from build/signoff/rsc_compact_eco/timing/shift/ff_n40C_1v95/sta.tcl

   class                                                endpoints  worst (ns)    5th (ns)
   Register to register                                     16038       0.123       0.138
   Input to register                                           65       0.085       0.089
   Register to output                                          38       0.334       0.360
   Input to output                                              0           -           -
   SRAM read (from a macro's clock pin)                       192      20.233      20.237
   SRAM address and data (into a macro's input pin)           252       0.329       0.356
   Reset recovery and removal                                   0           -           -

   port group                                           endpoints  worst (ns)
   From s_* inputs                                             34       0.085
   To s_* outputs                                               1       0.489
   From m_* inputs                                             23       0.154
   To m_* outputs                                              25       0.334

   Every class's endpoint count and 5 worst slacks match sign-off's figures within 0.5 ps.

Worst setup path of each class, func
------------------------------------

.. code-block:: text

   Register to register
   setup slack 1.345 ns, core.window.entering[64]$_DFF_P_/Q to core.vfilter.product_high[1][2][10]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.374    3.374   clock network delay (propagated)
          0.000    3.374 ^ core.window.entering[64]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_4)
          0.980    4.355 ^ core.window.entering[64]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
          0.167    4.522 v rebuffer668/Y (sky130_fd_sc_hd__inv_1)
          0.363    4.885 v rebuffer8289/X (sky130_fd_sc_hd__buf_4)
          0.215    5.099 ^ core._1162_/Y (sky130_fd_sc_hd__inv_2)
          0.187    5.286 v core.vfilter._3669_/Y (sky130_fd_sc_hd__nand2_1)
          0.328    5.614 ^ core.vfilter._3670_/Y (sky130_fd_sc_hd__nor2_1)
          1.077    6.691 v core.vfilter._3679_/SUM (sky130_fd_sc_hd__fa_1)
          1.010    7.701 v core.vfilter._3680_/COUT (sky130_fd_sc_hd__fa_1)
          0.946    8.647 v core.vfilter._3690_/COUT (sky130_fd_sc_hd__fa_1)
          0.782    9.429 v core.vfilter._3699_/COUT (sky130_fd_sc_hd__fa_2)
          0.777   10.206 v core.vfilter._3708_/COUT (sky130_fd_sc_hd__fa_2)
          0.100   10.307 ^ core.vfilter._3727_/Y (sky130_fd_sc_hd__clkinv_1)
          0.143   10.449 v core.vfilter._3728_/Y (sky130_fd_sc_hd__o21ai_1)
          0.387   10.837 v core.vfilter._3729_/X (sky130_fd_sc_hd__and2_1)
          0.910   11.746 v core.vfilter._3736_/COUT (sky130_fd_sc_hd__fa_1)
          0.255   12.001 v core.vfilter._3742_/Y (sky130_fd_sc_hd__xnor2_1)
          0.000   12.001 v core.vfilter.product_high[1][2][10]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
                  12.001   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.011   14.011   clock network delay (propagated)
         -0.330   13.681   clock uncertainty
          0.113   13.794   clock reconvergence pessimism
                  13.794 ^ core.vfilter.product_high[1][2][10]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.447   13.346   library setup time
                  13.346   data required time
                   1.345   slack (MET)

   Input to register
   setup slack 1.641 ns, m_ready to core.output_unit.count[4]$_DFF_PP0_/D
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.383    3.383   clock network delay (propagated)
          5.200    8.583 ^ input external delay
          0.244    8.827 ^ m_ready (in)
          0.254    9.081 ^ input9318/X (sky130_fd_sc_hd__buf_1)
          0.090    9.171 v rebuffer7739/Y (sky130_fd_sc_hd__inv_1)
          0.093    9.264 ^ rebuffer7740/Y (sky130_fd_sc_hd__inv_2)
          0.321    9.585 ^ core.output_unit._0390_/X (sky130_fd_sc_hd__o32a_2)
          0.244    9.829 ^ rebuffer9235/X (sky130_fd_sc_hd__buf_6)
          0.312   10.141 ^ core.output_unit._0552_/X (sky130_fd_sc_hd__xor2_2)
          0.385   10.526 ^ core.output_unit._0554_/X (sky130_fd_sc_hd__and2_4)
          0.138   10.664 v core.output_unit._0556_/Y (sky130_fd_sc_hd__nand2_2)
          0.216   10.879 ^ core.output_unit._0557_/Y (sky130_fd_sc_hd__a21oi_2)
          0.185   11.065 v core.output_unit._0558_/Y (sky130_fd_sc_hd__o21ai_2)
          0.176   11.241 ^ remap11172/Y (sky130_fd_sc_hd__nor2_2)
          0.143   11.384 v remap11173/X (sky130_fd_sc_hd__xor2_1)
          0.000   11.384 v core.output_unit.count[4]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
                  11.384   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.009   14.009   clock network delay (propagated)
         -0.330   13.679   clock uncertainty
          0.000   13.679   clock reconvergence pessimism
                  13.679 ^ core.output_unit.count[4]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -0.654   13.025   library setup time
                  13.025   data required time
                   1.641   slack (MET)

   Register to output
   output setup slack 3.194 ns, core.output_unit.m_tag[0]$_DFFE_PP_/Q to m_tag[0]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.328    3.328   clock network delay (propagated)
          0.000    3.328 ^ core.output_unit.m_tag[0]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_2)
          1.184    4.511 v core.output_unit.m_tag[0]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_2)
          0.377    4.888 v rebuffer8227/X (sky130_fd_sc_hd__buf_2)
          0.347    5.235 v rebuffer2463/X (sky130_fd_sc_hd__buf_2)
          0.420    5.655 v output9351/X (sky130_fd_sc_hd__clkbuf_4)
          0.004    5.659 v m_tag[0] (out)
                   5.659   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.383   14.383   clock network delay (propagated)
         -0.330   14.053   clock uncertainty
          0.000   14.053   clock reconvergence pessimism
                  14.053 ^ config_registers.templates[11].care[24]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
         -5.200    8.853   output external delay
                   8.853   data required time
                   3.194   slack (MET)

   Input to output
   No setup checks in this class.

   SRAM read (from a macro's clock pin)
   setup slack 2.955 ns, core.linebuf.buffers[0].sram.macro/dout0[11] to core.linebuf.read_data[0][11]$_DFFE_PP_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          3.102    8.602   clock network delay (propagated)
          0.000    8.602 v core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.484    9.085 v core.linebuf.buffers[0].sram.macro/dout0[11] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.112    9.197 ^ rebuffer1432/Y (sky130_fd_sc_hd__inv_2)
          0.124    9.321 v rebuffer1433/Y (sky130_fd_sc_hd__inv_4)
          0.310    9.632 ^ rebuffer8095/Y (sky130_fd_sc_hd__inv_4)
          0.253    9.884 v rebuffer8094/Y (sky130_fd_sc_hd__inv_4)
          0.005    9.890 v core.linebuf.read_data[0][11]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                   9.890   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          2.997   13.997   clock network delay (propagated)
         -0.330   13.667   clock uncertainty
          0.098   13.766   clock reconvergence pessimism
                  13.766 ^ core.linebuf.read_data[0][11]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
         -0.921   12.845   library setup time
                  12.845   data required time
                   2.955   slack (MET)

   SRAM address and data (into a macro's input pin)
   setup slack 5.389 ns, core.linebuf.write_data[25]$_DFFE_PP_/Q to core.linebuf.buffers[4].sram.macro/din0[25]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.309    3.309   clock network delay (propagated)
          0.000    3.309 ^ core.linebuf.write_data[25]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
          1.023    4.332 v core.linebuf.write_data[25]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
          0.275    4.607 ^ rebuffer1944/Y (sky130_fd_sc_hd__inv_2)
          0.145    4.752 v rebuffer1933/Y (sky130_fd_sc_hd__inv_2)
          0.375    5.127 v rebuffer8151/X (sky130_fd_sc_hd__buf_2)
          0.127    5.254 ^ rebuffer1938/Y (sky130_fd_sc_hd__inv_8)
          0.112    5.366 v rebuffer1939/Y (sky130_fd_sc_hd__inv_4)
          0.452    5.818 v load_slew9540/X (sky130_fd_sc_hd__buf_4)
          0.420    6.239 v load_slew9541/X (sky130_fd_sc_hd__buf_6)
          0.381    6.619 v rebuffer8152/X (sky130_fd_sc_hd__buf_2)
          0.363    6.982 ^ rebuffer1941/Y (sky130_fd_sc_hd__inv_2)
          0.297    7.279 v rebuffer1942/Y (sky130_fd_sc_hd__inv_2)
          0.384    7.664 v rebuffer8153/X (sky130_fd_sc_hd__buf_4)
          0.319    7.983 ^ rebuffer1935/Y (sky130_fd_sc_hd__inv_4)
          0.260    8.243 v rebuffer1943/Y (sky130_fd_sc_hd__inv_4)
          0.015    8.258 v core.linebuf.buffers[4].sram.macro/din0[25] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   8.258   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          2.967   13.967   clock network delay (propagated)
         -0.330   13.637   clock uncertainty
          0.113   13.750   clock reconvergence pessimism
                  13.750 ^ core.linebuf.buffers[4].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.103   13.647   library setup time
                  13.647   data required time
                   5.389   slack (MET)

   Reset recovery and removal
   recovery slack 4.246 ns, pix_reset.second_stage$_DFF_PN0_/Q to config_registers.templates[25].care[23]$_DFFE_PP0P_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          3.307    3.307   clock network delay (propagated)
          0.000    3.307 ^ pix_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.680    3.986 ^ pix_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.362    4.348 ^ _4488_/X (sky130_fd_sc_hd__mux2_2)
          0.261    4.609 ^ load_slew9480/X (sky130_fd_sc_hd__buf_12)
          0.335    4.944 ^ rebuffer7222/X (sky130_fd_sc_hd__buf_12)
          0.430    5.375 ^ rebuffer7562/X (sky130_fd_sc_hd__buf_2)
          0.312    5.687 ^ rebuffer7473/X (sky130_fd_sc_hd__buf_2)
          0.378    6.064 ^ rebuffer7302/X (sky130_fd_sc_hd__buf_6)
          0.462    6.526 ^ rebuffer7264/X (sky130_fd_sc_hd__buf_6)
          0.480    7.007 ^ rebuffer7290/X (sky130_fd_sc_hd__buf_4)
          0.460    7.467 ^ rebuffer7626/X (sky130_fd_sc_hd__buf_4)
          0.516    7.982 ^ rebuffer7519/X (sky130_fd_sc_hd__buf_2)
          0.511    8.494 ^ rebuffer7524/X (sky130_fd_sc_hd__buf_2)
          0.481    8.975 ^ rebuffer7497/X (sky130_fd_sc_hd__buf_4)
          0.485    9.460 ^ rebuffer7526/X (sky130_fd_sc_hd__buf_2)
          0.491    9.951 ^ rebuffer7513/X (sky130_fd_sc_hd__buf_4)
          0.002    9.954 ^ config_registers.templates[25].care[23]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_2)
                   9.954   data arrival time
         11.000   11.000   clock clk_pix (rise edge)
          3.055   14.055   clock network delay (propagated)
         -0.330   13.725   clock uncertainty
          0.154   13.879   clock reconvergence pessimism
                  13.879 ^ config_registers.templates[25].care[23]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
          0.321   14.200   library recovery time
                  14.200   data required time
                   4.246   slack (MET)

Worst hold path of each class, func
-----------------------------------

.. code-block:: text

   Register to register
   hold slack 0.123 ns, core.window.stage_sum[8]$_DFF_P_/Q to core.window.stage_sum[19]$_DFF_P_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.131    1.131   clock network delay (propagated)
          0.000    1.131 ^ core.window.stage_sum[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.199    1.330 ^ core.window.stage_sum[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.330 ^ core.window.stage_sum[19]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                   1.330   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.260    1.260   clock network delay (propagated)
          0.050    1.310   clock uncertainty
         -0.042    1.269   clock reconvergence pessimism
                   1.269 ^ core.window.stage_sum[19]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.062    1.207   library hold time
                   1.207   data required time
                   0.123   slack (MET)

   Input to register
   hold slack 0.085 ns, s_data[5] to input_fifo.stage_word[5]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.578    0.578   clock network delay (propagated)
          0.000    0.578 ^ input external delay
          0.041    0.619 ^ s_data[5] (in)
          0.102    0.721 ^ rebuffer7768/X (sky130_fd_sc_hd__clkbuf_2)
          0.000    0.721 ^ input_fifo.stage_word[5]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                   0.721   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.630    0.630   clock network delay (propagated)
          0.050    0.680   clock uncertainty
          0.000    0.680   clock reconvergence pessimism
                   0.680 ^ input_fifo.stage_word[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         -0.043    0.637   library hold time
                   0.637   data required time
                   0.085   slack (MET)

   Register to output
   output hold slack 0.334 ns, core.output_unit.m_frame_last$_DFFE_PP0P_/Q to m_frame_last
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.126    1.126   clock network delay (propagated)
          0.000    1.126 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.188    1.314 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.071    1.385 ^ rebuffer2459/X (sky130_fd_sc_hd__buf_4)
          0.130    1.515 ^ output9347/X (sky130_fd_sc_hd__buf_2)
          0.005    1.520 ^ m_frame_last (out)
                   1.520   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.136    1.136   clock network delay (propagated)
          0.050    1.186   clock uncertainty
          0.000    1.186   clock reconvergence pessimism
                   1.186 ^ core.vfilter.high_lower[0][5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.186   output external delay
                   1.186   data required time
                   0.334   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 5.733 ns, core.linebuf.buffers[3].sram.macro/dout0[26] to core.linebuf.read_data[3][26]$_DFFE_PP_/D
          Delay     Time   Description
          5.500    5.500   clock clk_pix (fall edge)
          1.036    6.536   clock network delay (propagated)
          0.000    6.536 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.354    6.890 ^ core.linebuf.buffers[3].sram.macro/dout0[26] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.000    6.890 ^ core.linebuf.read_data[3][26]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                   6.890   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.257    1.257   clock network delay (propagated)
          0.050    1.307   clock uncertainty
         -0.051    1.256   clock reconvergence pessimism
                   1.256 ^ core.linebuf.read_data[3][26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
         -0.098    1.157   library hold time
                   1.157   data required time
                   5.733   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.329 ns, core.linebuf.write_data[30]$_DFFE_PP_/Q to core.linebuf.buffers[0].sram.macro/din0[30]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.124    1.124   clock network delay (propagated)
          0.000    1.124 ^ core.linebuf.write_data[30]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
          0.239    1.363 v core.linebuf.write_data[30]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
          0.079    1.443 ^ rebuffer2006/Y (sky130_fd_sc_hd__inv_2)
          0.054    1.497 v rebuffer2007/Y (sky130_fd_sc_hd__inv_8)
          0.008    1.505 v core.linebuf.buffers[0].sram.macro/din0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.505   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.269    1.269   clock network delay (propagated)
          0.050    1.319   clock uncertainty
         -0.087    1.232   clock reconvergence pessimism
                   1.232 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.176   library hold time
                   1.176   data required time
                   0.329   slack (MET)

   Reset recovery and removal
   removal slack 0.127 ns, fab_reset.second_stage$_DFF_PN0_/Q to input_fifo.in_packet$_DFF_PP0_/RESET_B
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.582    0.582   clock network delay (propagated)
          0.000    0.582 ^ fab_reset.second_stage$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.205    0.787 ^ fab_reset.second_stage$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.051    0.838 ^ hold11239/X (sky130_fd_sc_hd__clkbuf_1)
          0.147    0.985 ^ input_fifo._0961_/X (sky130_fd_sc_hd__mux2_2)
          0.001    0.986 ^ input_fifo.in_packet$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
                   0.986   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.636    0.636   clock network delay (propagated)
          0.050    0.686   clock uncertainty
         -0.034    0.652   clock reconvergence pessimism
                   0.652 ^ input_fifo.in_packet$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.207    0.859   library removal time
                   0.859   data required time
                   0.127   slack (MET)

Worst hold path of each class, shift
------------------------------------

.. code-block:: text

   Register to register
   hold slack 0.123 ns, core.window.stage_sum[8]$_DFF_P_/Q to core.window.stage_sum[19]$_DFF_P_/SCD
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.131    1.131   clock network delay (propagated)
          0.000    1.131 ^ core.window.stage_sum[8]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.199    1.330 ^ core.window.stage_sum[8]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.330 ^ core.window.stage_sum[19]$_DFF_P_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                   1.330   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.260    1.260   clock network delay (propagated)
          0.050    1.310   clock uncertainty
         -0.042    1.269   clock reconvergence pessimism
                   1.269 ^ core.window.stage_sum[19]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
         -0.062    1.207   library hold time
                   1.207   data required time
                   0.123   slack (MET)

   Input to register
   hold slack 0.085 ns, s_data[5] to input_fifo.stage_word[5]$_DFF_P_/D
          Delay     Time   Description
          0.000    0.000   clock clk_fab (rise edge)
          0.578    0.578   clock network delay (propagated)
          0.000    0.578 ^ input external delay
          0.041    0.619 ^ s_data[5] (in)
          0.102    0.721 ^ rebuffer7768/X (sky130_fd_sc_hd__clkbuf_2)
          0.000    0.721 ^ input_fifo.stage_word[5]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
                   0.721   data arrival time
          0.000    0.000   clock clk_fab (rise edge)
          0.630    0.630   clock network delay (propagated)
          0.050    0.680   clock uncertainty
          0.000    0.680   clock reconvergence pessimism
                   0.680 ^ input_fifo.stage_word[5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_2)
         -0.043    0.637   library hold time
                   0.637   data required time
                   0.085   slack (MET)

   Register to output
   output hold slack 0.334 ns, core.output_unit.m_frame_last$_DFFE_PP0P_/Q to m_frame_last
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.126    1.126   clock network delay (propagated)
          0.000    1.126 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
          0.188    1.314 ^ core.output_unit.m_frame_last$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
          0.071    1.385 ^ rebuffer2459/X (sky130_fd_sc_hd__buf_4)
          0.130    1.515 ^ output9347/X (sky130_fd_sc_hd__buf_2)
          0.005    1.520 ^ m_frame_last (out)
                   1.520   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.136    1.136   clock network delay (propagated)
          0.050    1.186   clock uncertainty
          0.000    1.186   clock reconvergence pessimism
                   1.186 ^ core.vfilter.high_lower[0][5]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
          0.000    1.186   output external delay
                   1.186   data required time
                   0.334   slack (MET)

   Input to output
   No hold checks in this class.

   SRAM read (from a macro's clock pin)
   hold slack 20.233 ns, core.linebuf.buffers[3].sram.macro/dout0[26] to core.linebuf.read_data[3][26]$_DFFE_PP_/D
          Delay     Time   Description
         20.000   20.000   clock clk_pix (fall edge)
          1.036   21.036   clock network delay (propagated)
          0.000   21.036 v core.linebuf.buffers[3].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.354   21.390 ^ core.linebuf.buffers[3].sram.macro/dout0[26] (sky130_sram_2kbyte_1rw1r_32x512_8)
          0.000   21.390 ^ core.linebuf.read_data[3][26]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
                  21.390   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.257    1.257   clock network delay (propagated)
          0.050    1.307   clock uncertainty
         -0.051    1.256   clock reconvergence pessimism
                   1.256 ^ core.linebuf.read_data[3][26]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
         -0.098    1.157   library hold time
                   1.157   data required time
                  20.233   slack (MET)

   SRAM address and data (into a macro's input pin)
   hold slack 0.329 ns, core.linebuf.write_data[30]$_DFFE_PP_/Q to core.linebuf.buffers[0].sram.macro/din0[30]
          Delay     Time   Description
          0.000    0.000   clock clk_pix (rise edge)
          1.124    1.124   clock network delay (propagated)
          0.000    1.124 ^ core.linebuf.write_data[30]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sedfxtp_1)
          0.239    1.363 v core.linebuf.write_data[30]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
          0.079    1.443 ^ rebuffer2006/Y (sky130_fd_sc_hd__inv_2)
          0.054    1.497 v rebuffer2007/Y (sky130_fd_sc_hd__inv_8)
          0.008    1.505 v core.linebuf.buffers[0].sram.macro/din0[30] (sky130_sram_2kbyte_1rw1r_32x512_8)
                   1.505   data arrival time
          0.000    0.000   clock clk_pix (rise edge)
          1.269    1.269   clock network delay (propagated)
          0.050    1.319   clock uncertainty
         -0.087    1.232   clock reconvergence pessimism
                   1.232 ^ core.linebuf.buffers[0].sram.macro/clk0 (sky130_sram_2kbyte_1rw1r_32x512_8)
         -0.056    1.176   library hold time
                   1.176   data required time
                   0.329   slack (MET)

   Reset recovery and removal
   No hold checks in this class.

Power
-----

.. code-block:: text

   Power, sign-off run build/signoff/rsc_compact_eco, check status pass

   annotated: pass, 100 % (at least 95), of 150791 pins
   total: pass, 102.4 mW on the run test=workload, mode func, corner tt_025C_1v80
   period/clk_pix: pass, the workload test=workload runs clk_pix at 11 ns, and the mode func signs it off at 11 ns
   period/clk_fab: pass, the workload test=workload runs clk_fab at 11.111 ns, and the mode func signs it off at 11.111 ns

   power_mw: 102.42153935134901
   internal_power_mw: 40.74617797450514
   switching_power_mw: 13.56852808834717
   leakage_power_mw: 0.10683311749143894
   clock_power_mw: 10.450071392168581
   sequential_power_mw: 19.961604146185643
   combinational_power_mw: 8.641599411663785
   macro_power_mw: 63.368264401331544
   workload_ns: 578605.5
   note: activity comes from a run without cell delays, so glitch power is left out
   note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

IR drop
-------

.. code-block:: text

   Static IR drop, sign-off run build/signoff/rsc_compact_eco, check status pass

   drop/vccd1: pass, 0.052389 % (at most 2), 0.943 mV at core.linebuf.buffers[0].sram.macro (426.65, 1241.49)
   drop/vssd1: pass, 0.035556 % (at most 2), 0.64 mV at core.linebuf.buffers[1].sram.macro (426.65, 240.91)

   vccd1 at 1.800 V, worst drop on the grid 0.943 mV, 164066 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.943      0.0524     426.65   1241.49  core.linebuf.buffers[0].sram.macro (vccd1, li1)
       0.943      0.0524    1922.57   1241.49  core.linebuf.buffers[4].sram.macro (vccd1, li1)
       0.942      0.0523    1174.61   1241.49  core.linebuf.buffers[2].sram.macro (vccd1, li1)
       0.917      0.0509     426.65    240.91  core.linebuf.buffers[1].sram.macro (vccd1, li1)
       0.916      0.0509    1174.61    240.91  core.linebuf.buffers[3].sram.macro (vccd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.135      0.0075     388.24    726.24  clkbuf_5_0__f_clk_pix (VPWR, li1)
       0.130      0.0072    1899.57    617.44  FILLER_215_4085 (VPWR, li1)
       0.130      0.0072    1900.26    617.44  clkbuf_5_20__f_clk_pix (VPWR, li1)
       0.129      0.0072    1498.22    524.96  clkbuf_5_12__f_clk_pix (VPWR, li1)
       0.129      0.0072    1499.37    524.96  core.window._4007_ (VPWR, li1)

   vssd1 at 0.000 V, worst drop on the grid 0.640 mV, 164066 instances
   Worst 5 instances
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.640      0.0356     426.65    240.91  core.linebuf.buffers[1].sram.macro (vssd1, li1)
       0.639      0.0355     426.65   1241.49  core.linebuf.buffers[0].sram.macro (vssd1, li1)
       0.639      0.0355    1174.61   1241.49  core.linebuf.buffers[2].sram.macro (vssd1, li1)
       0.639      0.0355    1174.61    240.91  core.linebuf.buffers[3].sram.macro (vssd1, li1)
       0.639      0.0355    1922.57   1241.49  core.linebuf.buffers[4].sram.macro (vssd1, li1)
   Worst 5 standard cells
     drop mV  % of 1.8 V       x um      y um  instance (terminal, layer)
       0.165      0.0092    2030.90    870.40  DECAP_10625 (VGND, li1)
       0.165      0.0092    2029.98    870.40  clkbuf_5_17__f_clk_pix (VGND, li1)
       0.154      0.0086    2026.07    870.40  rebuffer1641 (VGND, li1)
       0.148      0.0082    2032.97    870.40  FILLER_308_4375 (VGND, li1)
       0.139      0.0077    1380.46    565.76  clkbuf_5_8__f_clk_pix (VGND, li1)

DRC and LVS
-----------

.. code-block:: text

   DRC and LVS, sign-off run build/signoff/rsc_compact_eco, verdict PASS

   DRC: pass, 1284.4 s
     drc_violations: 0
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 236 KLayout rules; markers in /var/cache/rsc-build/signoff/rsc_compact_eco/drc
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
     note: density was not checked

   LVS: pass, 765.8 s
     gds/wires: pass, 0 shapes of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     gds/macros: pass, 0 macros differ from their own GDS files
     macro/sky130_sram_2kbyte_1rw1r_32x512_8: pass, 0 faults at the macro's edge
     opens: pass, 0 opens
     shorts: pass, 0 shorts
     cell_pins: pass, 0 LEF pins have no label in their cell's layout
     ports: pass, 0 port faults
     devices: pass, 0 devices or device layers are drawn outside the netlist's cells
     top/rsc: pass, compared 164066 instances, 39983 nets and 89 ports
     note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)

The placement density picture is ``build/rsc_compact_eco/flow/reports/placement_density.png``.
