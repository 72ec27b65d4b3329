{
 "top": "jtx_slice",
 "files": [
  "rtl/jtx_pkg.sv",
  "rtl/jtx_assemble.sv",
  "rtl/jtx_classify.sv",
  "rtl/jtx_clock_gate.sv",
  "rtl/jtx_compact.sv",
  "rtl/jtx_config.sv",
  "rtl/jtx_dispatch.sv",
  "rtl/jtx_drain.sv",
  "rtl/jtx_escape.sv",
  "rtl/jtx_item_check.sv",
  "rtl/jtx_item_select.sv",
  "rtl/jtx_join.sv",
  "rtl/jtx_keymatch.sv",
  "rtl/jtx_name_hash.sv",
  "rtl/jtx_numconv.sv",
  "rtl/jtx_prefix_copy.sv",
  "rtl/jtx_prefix_count.sv",
  "rtl/jtx_prefix_hold.sv",
  "rtl/jtx_reset_sync.sv",
  "rtl/jtx_rf_128x64.sv",
  "rtl/jtx_ring_node.sv",
  "rtl/jtx_rob.sv",
  "rtl/jtx_rob_writer.sv",
  "rtl/jtx_schema_hash.sv",
  "rtl/jtx_slice.sv",
  "rtl/jtx_sram_256x128.sv",
  "rtl/jtx_sram_256x64.sv",
  "rtl/jtx_stream_in.sv",
  "rtl/jtx_stream_out.sv",
  "rtl/jtx_sync.sv",
  "rtl/jtx_token_scan.sv",
  "rtl/jtx_tokenize.sv",
  "rtl/jtx_unescape.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.711,
   "target_ns": 0.711
  },
  {
   "port": "clk_ring",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "jtx_slice_tb",
  "files": [
   "models/fakeram_256x64.v",
   "models/fakeram_256x128.v",
   "models/fakeregfile_128x64.v",
   "models/ICGx1_ASAP7_75t_R.v",
   "tb/jtx_slice_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=basic +ring_ns=2.5",
   "+test=escapes +ring_ns=2.5",
   "+test=ring",
   "+test=core_reset +ring_ns=2.5",
   "+test=ring_reset +ring_ns=2.5",
   "+test=backpressure +ring_ns=2.5",
   "+test=workload +ring_ns=2.5",
   "+test=schema512 +ring_ns=2.5",
   "+test=scope +ring_ns=2.5",
   "+test=arrays +ring_ns=2.5",
   "+test=cut_in_array +ring_ns=2.5",
   "+test=port_counters +ring_ns=2.5"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/jtx_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/jtx_slice_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_input_bytes_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Reconfigurable Computing (Stefan, 2021), sections 6.1 and 6.6"
  ]
 }
}