rtl/brotli_encoder.v
rtl/ingress_distributor.v
rtl/order_queue.v
rtl/staging_bank.v
rtl/stitcher.v
rtl/prefix_fields.v
rtl/egress_port.v
rtl/status_registers.v
rtl/axil_regs.v
rtl/top_bist.v
rtl/reset_sync.v
rtl/bit_sync.v
rtl/clock_gate.v
rtl/sram_256x128.v
sim/models/fakeram_256x128.v
sim/models/ICGx2_ASAP7_75t_R.v
tests/unit/top/engine_stub.sv
tests/unit/top/tb_top.sv
