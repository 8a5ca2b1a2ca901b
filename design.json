{
 "top": "rsc",
 "files": [
  "rtl/rsc_pkg.sv",
  "rtl/rsc.sv",
  "rtl/rsc_clock_gate.sv",
  "rtl/rsc_config.sv",
  "rtl/rsc_core.sv",
  "rtl/rsc_hfilter.sv",
  "rtl/rsc_input.sv",
  "rtl/rsc_linebuf.sv",
  "rtl/rsc_match.sv",
  "rtl/rsc_output.sv",
  "rtl/rsc_parser.sv",
  "rtl/rsc_reset_sync.sv",
  "rtl/rsc_scan_gate.sv",
  "rtl/rsc_segment.sv",
  "rtl/rsc_sram.sv",
  "rtl/rsc_stepper.sv",
  "rtl/rsc_sync.sv",
  "rtl/rsc_vfilter.sv",
  "rtl/rsc_window.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_pix",
   "period_ns": 11.0,
   "target_ns": 11.0
  },
  {
   "port": "clk_fab",
   "period_ns": 11.111,
   "target_ns": 11.111
  }
 ],
 "reset": {
  "port": "rst_pix_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_fab_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rsc_ratio_tb",
  "files": [
   "tb/rsc_ratio_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/*.hex"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_pix",
   "+test=reset_fab",
   "+test=reset_both",
   "+test=config",
   "+test=config_cut",
   "+test=malformed",
   "+test=sizes",
   "+test=stalls",
   "+test=unmatched",
   "+test=unmatched_tag"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rsc_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rsc_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_overhead_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
