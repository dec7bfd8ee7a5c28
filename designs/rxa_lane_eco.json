{
  "top": "rxa_lane",
  "files": [
    "build/eco/src/rtl/rxa_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/rxa_capture_fifo.sv",
    "build/eco/src/rtl/rxa_config_sync.sv",
    "build/eco/src/rtl/rxa_lane.sv",
    "build/eco/src/rtl/rxa_lane_counters.sv",
    "build/eco/src/rtl/rxa_lane_ring_node.sv",
    "build/eco/src/rtl/rxa_lock_machine.sv",
    "build/eco/src/rtl/rxa_marker_search.sv",
    "build/eco/src/rtl/rxa_shadow_sync.sv",
    "build/eco/src/rtl/rxa_slip_window.sv",
    "build/eco/src/rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk",
      "period_ns": 1.107,
      "target_ns": 1.107
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ludhiana_rxa_tb",
    "seconds": 14,
    "files": [
      "build/eco/src/rtl/ludhiana_rxa.sv",
      "build/eco/src/rtl/rxa_clock_control.sv",
      "build/eco/src/rtl/rxa_clock_node.sv",
      "build/eco/src/rtl/rxa_deskew.sv",
      "build/eco/src/rtl/rxa_port.sv",
      "build/eco/src/rtl/rxa_port_node.sv",
      "build/eco/src/rtl/rxa_primitive_check.sv",
      "build/eco/src/rtl/rxa_transcode.sv",
      "build/eco/src/rtl/sram_2p_128x64.sv",
      "build/eco/src/model/rxa_model_pkg.sv",
      "build/eco/src/model/rxa_lane_model_pkg.sv",
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/ludhiana_rxa_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=markers +seed=2",
      "+test=lanes +seed=3",
      "+test=resets +seed=4",
      "+test=rxreset +seed=5",
      "+test=standard +seed=6",
      "+test=locktime +seed=7",
      "+test=rxreset +seed=8 +verilator+rand+reset+2",
      "+test=workload +seed=9 +verilator+rand+reset+2",
      "+test=search +seed=10",
      "+test=config +seed=11",
      "+test=skew +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rxa_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rxa_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
