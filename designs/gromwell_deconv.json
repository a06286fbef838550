{
 "top": "gromwell_deconv",
 "files": [
  "rtl/deconv_phase.sv",
  "rtl/phase_lane.sv",
  "rtl/output_transform.sv",
  "rtl/requantize.sv",
  "rtl/mem_bist.sv",
  "rtl/sram_256x64.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_2ff.sv",
  "rtl/csr_port.sv",
  "rtl/reg_file.sv",
  "rtl/line_buffer.sv",
  "rtl/input_transform.sv",
  "rtl/layer_sequencer.sv",
  "rtl/tile_broadcast.sv",
  "rtl/input_path.sv",
  "rtl/pixel_scatter.sv",
  "rtl/output_banks.sv",
  "rtl/out_stream.sv",
  "rtl/gromwell_deconv.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.709,
   "target_ns": 0.709
  },
  {
   "port": "csr_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "csr_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "gromwell_tb",
  "files": [
   "tb/gromwell_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=half",
   "+test=idle",
   "+test=stall +seed=1",
   "+test=stall +seed=2",
   "+test=odd",
   "+test=stripes",
   "+test=reset_core",
   "+test=reset_csr",
   "+test=bist",
   "+test=bist_fault +sram_fault=1",
   "+test=slow_core +core_period_ns=10"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/deconv_model.py",
 "macros": [
  "fakeram_256x64",
  "deconv_phase"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/platform.mk",
  "sdc": [
   "constraints/gromwell_deconv.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_pass_cycles_per_channel",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Instruction driven cross-layer CNN accelerator with Winograd transformation on FPGA"
  ]
 }
}