{
 "top": "electra_wce",
 "files": [
  "rtl/wce_pkg.sv",
  "rtl/electra_wce.sv",
  "rtl/wce_accumulator.sv",
  "rtl/wce_channel_slice.sv",
  "rtl/wce_clamp_threshold.sv",
  "rtl/wce_clock_gate.sv",
  "rtl/wce_control_regs.sv",
  "rtl/wce_input_transform.sv",
  "rtl/wce_input_window.sv",
  "rtl/wce_inverse_transform.sv",
  "rtl/wce_multiplier.sv",
  "rtl/wce_multiplier_array.sv",
  "rtl/wce_output_clamp.sv",
  "rtl/wce_requantizer.sv",
  "rtl/wce_result_port.sv",
  "rtl/wce_revision.sv",
  "rtl/wce_scatter.sv",
  "rtl/wce_sequencer.sv",
  "rtl/wce_sram_1p_256x128.sv",
  "rtl/wce_sram_1p_256x64.sv",
  "rtl/wce_sram_2p_128x64.sv",
  "rtl/wce_weight_loader.sv",
  "rtl/wce_weight_transform.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ctl_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ctl_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "wce_tb",
  "files": [
   "tb/wce_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=shapes",
   "+test=resets",
   "+test=axi",
   "+test=toggle",
   "+test=forward",
   "+test=clamp"
  ],
  "timescale": "1ns/1ps",
  "defines": {
   "WCE_DUT": "electra_wce",
   "WCE_CASES": "\"tests/cases/\"",
   "WCE_OUT_CHANNELS": "2"
  }
 },
 "spec": "doc/specification.rst",
 "model": "model/wce_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/electra_wce_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
