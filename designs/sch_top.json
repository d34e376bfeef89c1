{
  "top": "sch_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/tile/full_adder.sv",
    "rtl/tile/csa_row.sv",
    "rtl/tile/prefix_adder.sv",
    "rtl/tile/carry_tree.sv",
    "rtl/tile/mult_10x8.sv",
    "rtl/tile/sum_compare.sv",
    "rtl/tile/leak_lookup.sv",
    "rtl/tile/pair_eval.sv",
    "rtl/tile/bit_count.sv",
    "rtl/tile/tile_ctrl.sv",
    "rtl/tile/tile_ingress.sv",
    "rtl/tile/cand_regfile.sv",
    "rtl/tile/pair_seq.sv",
    "rtl/tile/conflict_matrix.sv",
    "rtl/tile/elim_loop.sv",
    "rtl/tile/sel_out.sv",
    "rtl/tile/sch_tile.sv",
    "rtl/top/bus_stage.sv",
    "rtl/top/rec_ingress.sv",
    "rtl/top/broadcaster.sv",
    "rtl/top/collector.sv",
    "rtl/top/res_drain.sv",
    "rtl/top/tile_clock_ctl.sv",
    "rtl/top/sch_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sch_top_tb",
    "files": ["tb/sch_ref_pkg.sv", "tb/sch_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_packets.hex", "tests/cases/top_results.hex"],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=sustained",
      "+test=burst",
      "+test=idle",
      "+test=partial",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=directed",
      "+test=random +seed=2",
      "+test=structures",
      "+test=boundary +seed=3",
      "+test=boundary +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sch_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "sch_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/sch_top/config.mk", "sdc": ["constraints/sch_top/func.sdc"]},
  "goal": {"figure": "bench_max_slot_latency", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
