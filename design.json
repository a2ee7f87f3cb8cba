{
  "top": "hoolock_pse",
  "files": [
    "rtl/hoolock_pkg.sv",
    "rtl/hoolock_sync.sv",
    "rtl/hoolock_reset_sync.sv",
    "rtl/hoolock_clock_gate.sv",
    "rtl/hoolock_tag_ram.sv",
    "rtl/hoolock_state_ram.sv",
    "rtl/hoolock_catalog_ram.sv",
    "rtl/hoolock_lfsr.sv",
    "rtl/hoolock_input_queue.sv",
    "rtl/hoolock_arbiter.sv",
    "rtl/hoolock_plru.sv",
    "rtl/hoolock_tag_unit.sv",
    "rtl/hoolock_pick.sv",
    "rtl/hoolock_state_unit.sv",
    "rtl/hoolock_catalog_unit.sv",
    "rtl/hoolock_output_queue.sv",
    "rtl/hoolock_scanner.sv",
    "rtl/hoolock_counters.sv",
    "rtl/hoolock_core.sv",
    "rtl/hoolock_handshake_source.sv",
    "rtl/hoolock_handshake_sink.sv",
    "rtl/hoolock_config_cdc.sv",
    "rtl/hoolock_catalog_cdc.sv",
    "rtl/hoolock_snapshot_cdc.sv",
    "rtl/hoolock_ring_node.sv",
    "rtl/hoolock_ring_regs.sv",
    "rtl/hoolock_ring.sv",
    "rtl/hoolock_pse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoolock_pse_tb",
    "files": [
      "tb/hoolock_tb_pkg.sv",
      "tb/hoolock_pse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=probe +seed=4",
      "+test=ring +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_both +seed=8 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hoolock_ref.py",
  "macros": [
    "fakeram_32x46",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hoolock_pse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a simple four-way set associative cache controller in VHDL",
      "Design of a simple cache controller in VHDL"
    ]
  }
}
