{
  "top": "pea_array",
  "files": ["rtl/common/clock_gate.sv",
            "rtl/tile/pe_pkg.sv", "rtl/tile/pe_alu.sv", "rtl/tile/pe_multiplier.sv", "rtl/tile/pe_round.sv", "rtl/tile/pe_regfile.sv", "rtl/tile/pe_lane.sv", "rtl/tile/pe_pair.sv", "rtl/tile/pe_tile.sv",
            "rtl/common/sync_2ff.sv", "rtl/common/reset_sync.sv",
            "rtl/top/cdc_reset.sv", "rtl/top/cdc_handshake.sv", "rtl/top/cdc_status.sv", "rtl/top/ahb_ctx_slave.sv",
            "rtl/top/ctx_sequencer.sv", "rtl/top/flow_ctrl.sv", "rtl/top/ctx_sram.sv", "rtl/top/ctx_store.sv", "rtl/top/ctx_dist.sv",
            "rtl/top/row_in_buffer.sv", "rtl/top/row_out_buffer.sv", "rtl/top/pea_array.sv"],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "clk_fabric", "period_ns": 2.5, "target_ns": 2.5}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_fabric_n", "active": "low", "sync": true}],
  "bench": {"top": "pea_array_tb", "files": ["tb/pea_array_tb.sv"], "inc": [], "data": ["tests/cases"],
            "seconds": 40,
            "plusargs": ["+test=smoke +phase_ps=370",
                         "+test=workload +phase_ps=370",
                         "+test=latency +phase_ps=370",
                         "+test=holds +phase_ps=610",
                         "+test=rows,ready_free +phase_ps=130",
                         "+test=tail +phase_ps=890",
                         "+test=commands +phase_ps=470",
                         "+test=reset_alone +phase_ps=1130",
                         "+test=reset_min +phase_ps=230 +seed=7",
                         "+test=reset_commit +phase_ps=370",
                         "+test=reset_start +phase_ps=1910",
                         "+test=arithmetic +phase_ps=750"]},
  "spec": "doc/specification.rst",
  "model": "model/pea_model.py",
  "macros": ["fakeram_256x128", "pe_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/pea_array/config.mk", "sdc": ["flow/pea_array/pea_array_func.sdc"]},
  "goal": {"figure": "bench_cmac_per_tile_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
