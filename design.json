{
 "top": "brotli_encoder",
 "files": [
  "rtl/clock_gate.v",
  "rtl/sram_256x128.v",
  "rtl/sram_256x64.v",
  "rtl/sram_64x28.v",
  "rtl/sram_64x256.v",
  "rtl/context_lut.v",
  "rtl/length_code.v",
  "rtl/block_switch.v",
  "rtl/distance_cache.v",
  "rtl/word_scheduler.v",
  "rtl/literal_aligner.v",
  "rtl/literal_lane.v",
  "rtl/command_unit.v",
  "rtl/engine_coder.v",
  "rtl/piece_merge.v",
  "rtl/window_shift.v",
  "rtl/bit_packer.v",
  "rtl/table_loader.v",
  "rtl/engine_bist.v",
  "rtl/brotli_engine.v",
  "rtl/reset_sync.v",
  "rtl/bit_sync.v",
  "rtl/prefix_fields.v",
  "rtl/ingress_distributor.v",
  "rtl/order_queue.v",
  "rtl/staging_bank.v",
  "rtl/stitcher.v",
  "rtl/egress_port.v",
  "rtl/axil_regs.v",
  "rtl/status_registers.v",
  "rtl/top_bist.v",
  "rtl/brotli_encoder.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.714,
   "target_ns": 0.714
  },
  {
   "port": "axil_clk",
   "period_ns": 1.428,
   "target_ns": 1.428
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "brotli_encoder_tb",
  "files": [
   "tb/brotli_tb_pkg.sv",
   "tb/brotli_encoder_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=cases",
   "+test=random +seed=1",
   "+test=switches +seed=4",
   "+test=limits +seed=5",
   "+test=registers +seed=6",
   "+test=resets +seed=7",
   "+test=bist +seed=8",
   "+test=bist_fault +sram_fault_path=u_engine0 +sram_fault_bit=3 +fault_bits=3ffff",
   "+test=bist_fault +sram_fault_path=[0].u_ +sram_fault_bit=5 +fault_engines=f +fault_bits=1041 +fault_banks=1",
   "+test=workload +seed=9",
   "+test=lane_switches +seed=12",
   "+test=virus +seed=10"
  ],
  "timescale": "1ns/1ps"
 },
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/brotli_encoder/func.sdc"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/block.py",
 "macros": [
  "brotli_engine",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_64x28",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "goal": {
  "figure": "encode_rate",
  "claimed": 1.0
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "RFC 7932, Brotli Compressed Data Format",
   "March C- (memory test march algorithms)"
  ]
 }
}
