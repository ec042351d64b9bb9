{
 "top": "lbs_slice",
 "files": [
  "rtl/macros/fakeram_256x128.sv",
  "rtl/macros/fakeram7_64x256.sv",
  "rtl/macros/fakeram7_64x28.sv",
  "rtl/lbs_pkg.sv",
  "rtl/lbs_clock_gate.sv",
  "rtl/lbs_sram_256x128.sv",
  "rtl/lbs_sram_64x256.sv",
  "rtl/lbs_sram_64x28.sv",
  "rtl/tile/lbs_secded_12_7_dec.sv",
  "rtl/tile/lbs_secded_12_7_enc.sv",
  "rtl/tile/lbs_secded_39_32_dec.sv",
  "rtl/tile/lbs_secded_39_32_enc.sv",
  "rtl/tile/lbs_secded_72_64_dec.sv",
  "rtl/tile/lbs_secded_72_64_enc.sv",
  "rtl/tile/lbs_tile_decoder.sv",
  "rtl/tile/lbs_tile_encoder.sv",
  "rtl/tile/lbs_tile_inject.sv",
  "rtl/tile/lbs_tile_input.sv",
  "rtl/tile/lbs_tile_memory.sv",
  "rtl/tile/lbs_tile_read.sv",
  "rtl/tile/lbs_tile_schedule.sv",
  "rtl/tile/lbs_tile_voq.sv",
  "rtl/lbs_tile.sv",
  "rtl/reorder/lbs_reorder_arbiter.sv",
  "rtl/reorder/lbs_reorder_egress.sv",
  "rtl/reorder/lbs_reorder_inject.sv",
  "rtl/reorder/lbs_reorder_input.sv",
  "rtl/reorder/lbs_reorder_output.sv",
  "rtl/reorder/lbs_reorder_parity.sv",
  "rtl/reorder/lbs_reorder_store.sv",
  "rtl/lbs_reorder.sv",
  "rtl/top/lbs_config.sv",
  "rtl/top/lbs_egress_merge.sv",
  "rtl/top/lbs_event_station.sv",
  "rtl/top/lbs_ingress.sv",
  "rtl/top/lbs_slot_counter.sv",
  "rtl/top/lbs_station.sv",
  "rtl/top/lbs_xbar_in.sv",
  "rtl/top/lbs_xbar_out.sv",
  "rtl/top/pp_desc_stage.sv",
  "rtl/lbs_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lbs_slice_tb",
  "files": [
   "tb/lbs_tb_pkg.sv",
   "tests/cases/lbs_slice_cases.sv",
   "tb/lbs_slice_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 10,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=periodic",
   "+test=single",
   "+test=holds",
   "+test=errors",
   "+test=config",
   "+test=reset",
   "+test=framing",
   "+test=gaps",
   "+test=protocol",
   "+test=desc"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/lbs_model/slice.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_64x256",
  "fakeram7_64x28",
  "lbs_tile",
  "lbs_reorder"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lbs_slice/config.mk",
  "sdc": [
   "constraints/lbs_slice/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_throughput_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}