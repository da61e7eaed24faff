{
  "top": "dlc",
  "files": [
    "rtl/dlc_barrel_shifter.v",
    "rtl/dlc_clock.v",
    "rtl/dlc_clock_gate.v",
    "rtl/dlc_complex_multiplier.v",
    "rtl/dlc_control.v",
    "rtl/dlc_egress.v",
    "rtl/dlc_egress_fifo.v",
    "rtl/dlc_enable.v",
    "rtl/dlc_grid.v",
    "rtl/dlc_ifft.v",
    "rtl/dlc_ifft_delay_flops.v",
    "rtl/dlc_ifft_delay_ram.v",
    "rtl/dlc_ifft_queue.v",
    "rtl/dlc_ifft_rotator.v",
    "rtl/dlc_ifft_stage.v",
    "rtl/dlc_ifft_track.v",
    "rtl/dlc_ifft_twiddle.v",
    "rtl/dlc_ingress.v",
    "rtl/dlc_order.v",
    "rtl/dlc_ram_128x64.v",
    "rtl/dlc_ram_256x128.v",
    "rtl/dlc_ram_256x256.v",
    "rtl/dlc_ram_256x64.v",
    "rtl/dlc_regs.v",
    "rtl/dlc_rf_64x64.v",
    "rtl/dlc_rotate.v",
    "rtl/dlc_twiddle_rom.v",
    "rtl/dlc.v"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8138, "target_ns": 0.8138}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "dlc_tb",
    "files": ["tb/dlc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +ready=10 +phase=2",
      "+case=stalls +ready=random +seed=2",
      "+case=long_stall +ready=random +seed=3 +stop=30000:6000",
      "+case=sizes",
      "+case=small +own_symbols",
      "+case=ordering",
      "+case=core_reset",
      "+case=axil_reset",
      "+case=holdoff +ready=4 +stop=63000:2500",
      "+case=framer_stall +ready=20 +stop=134000:80000",
      "+case=sustained_512 +ready=40 +phase=2",
      "+case=sustained_256 +ready=160 +phase=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dlc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/dlc_1229_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
