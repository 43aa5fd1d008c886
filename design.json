{
  "top": "mousehole_fec",
  "files": [
    "rtl/mousehole_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_controller.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_or.sv",
    "rtl/error_injector.sv",
    "rtl/event_log.sv",
    "rtl/flit_builder.sv",
    "rtl/flit_encoder.sv",
    "rtl/flush_handshake.sv",
    "rtl/gray_fifo.sv",
    "rtl/link_monitor.sv",
    "rtl/mousehole_fec.sv",
    "rtl/regfile_128x64.sv",
    "rtl/replay_history.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/root_gate_control.sv",
    "rtl/rx_beat_buffer.sv",
    "rtl/rx_corrector.sv",
    "rtl/rx_front.sv",
    "rtl/rx_host_port.sv",
    "rtl/rx_path.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/toggle_bundle.sv",
    "rtl/tx_host_port.sv",
    "rtl/tx_path.sv",
    "rtl/tx_slot_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rx",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mousehole_fec_tb",
    "files": [
      "tb/flit_pkg.sv",
      "tb/mousehole_fec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=injection",
      "+test=replay",
      "+test=alignments",
      "+test=resets",
      "+test=gated_resets",
      "+test=registers",
      "+test=idle",
      "+test=lock",
      "+test=lost_ack",
      "+test=clock_control"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mousehole_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/func.sdc",
      "constraints/ports.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
