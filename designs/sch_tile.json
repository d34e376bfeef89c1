{
  "top": "sch_tile",
  "files": [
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
    "rtl/tile/sch_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sch_tile_tb",
    "files": ["tb/sch_ref_pkg.sv", "tb/sch_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile_words.hex", "tests/cases/tile_results.hex"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=absent",
      "+test=ties",
      "+test=extremes",
      "+test=held",
      "+test=reset",
      "+test=gaps",
      "+test=cases",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sch_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/sch_tile/config.mk", "sdc": ["constraints/sch_tile/func.sdc"]},
  "goal": {"figure": "bench_max_tile_latency", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
