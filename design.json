{
 "top": "botley",
 "files": [
  "rtl/botley_pkg.sv",
  "rtl/botley.sv",
  "rtl/botley_allocator.sv",
  "rtl/botley_channel.sv",
  "rtl/botley_channels.sv",
  "rtl/botley_clock.sv",
  "rtl/botley_clock_gate.sv",
  "rtl/botley_clock_mux.sv",
  "rtl/botley_core.sv",
  "rtl/botley_encoder.sv",
  "rtl/botley_input.sv",
  "rtl/botley_packer.sv",
  "rtl/botley_read_mux.sv",
  "rtl/botley_regs.sv",
  "rtl/botley_scan_mux.sv",
  "rtl/botley_spi.sv",
  "rtl/botley_sram.sv",
  "rtl/botley_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "FCLK",
   "period_ns": 10,
   "target_ns": 10
  },
  {
   "port": "SCK",
   "period_ns": 80,
   "target_ns": 80
  }
 ],
 "reset": {
  "port": "RST_N",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "botley_tb",
  "files": [
   "model/botley_model_pkg.sv",
   "tb/botley_host_pkg.sv",
   "tb/botley_cases_pkg.sv",
   "tb/botley_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases/registers.hex",
   "tests/cases/clamp.hex",
   "tests/cases/trigger_streams.hex"
  ],
  "seconds": 30,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=registers",
   "+test=records",
   "+test=ring",
   "+test=freeze",
   "+test=long",
   "+test=resets",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=test_modes"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/botley_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_1024x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/botley_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
