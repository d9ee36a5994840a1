{
  "top": "rockfish_pce",
  "files": ["rtl/pce_secded_enc.sv",
            "rtl/pce_secded_dec.sv",
            "rtl/pce_clock_gate.sv",
            "rtl/pce_rf2p_128x64.sv",
            "rtl/pce_ram_64x28.sv",
            "rtl/pce_ram_32x46.sv",
            "rtl/pce_reset_ctrl.sv",
            "rtl/pce_axi_manager.sv",
            "rtl/pce_w_fifo_slice.sv",
            "rtl/pce_lane.sv",
            "rtl/pce_check_lane.sv",
            "rtl/pce_staging_ctrl.sv",
            "rtl/pce_wce.sv",
            "rtl/pce_scanner.sv",
            "rtl/pce_sequencer.sv",
            "rtl/pce_cmd_port.sv",
            "rtl/pce_reg_port.sv",
            "rtl/rockfish_pce.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "rockfish_pce_tb",
            "files": ["tb/pce_tb_macro_pkg.sv",
                      "tb/rockfish_pce_tb_pkg.sv",
                      "tb/pce_tb_line_port.sv",
                      "tb/pce_tb_axi_subordinate.sv",
                      "tb/rockfish_pce_tb.sv"],
            "inc": [],
            "defines": ["PCE_TB_MACRO_HOOK"],
            "data": ["tests/cases/vectors"],
            "timescale": "1ns/1ps",
            "seconds": 10,
            "plusargs": ["+test=workload",
                         "+test=partial",
                         "+test=split_line",
                         "+test=big_record",
                         "+test=backpressure +seed=1",
                         "+test=backpressure +seed=2",
                         "+test=stall_read",
                         "+test=axi_error",
                         "+test=ecc",
                         "+test=registers",
                         "+test=latency",
                         "+test=reset"]},
  "spec": "doc/spec.rst",
  "model": "model/rockfish_pce_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_64x28", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rockfish_pce_func.sdc"]},
  "goal": {"figure": "bench_save_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
