{
  "top": "mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_ram_256x64.sv",
    "rtl/mre_ram_256x128.sv",
    "rtl/mre_ram_64x256.sv",
    "rtl/mre_regfile_64x64.sv",
    "rtl/mre_ingress.sv",
    "rtl/mre_walker.sv",
    "rtl/mre_prune.sv",
    "rtl/mre_copy_fifo.sv",
    "rtl/mre_slot_tracker.sv",
    "rtl/mre_beat_station.sv",
    "rtl/mre_header_edit.sv",
    "rtl/mre_editor.sv",
    "rtl/mre_ahb_slave.sv",
    "rtl/mre_control_sequencer.sv",
    "rtl/mre_event_counters.sv",
    "rtl/mre_control.sv",
    "rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": ["tb/mre_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/edit/edit_hdr_in.hex", "tests/cases/edit/edit_desc_in.hex", "tests/cases/edit/edit_prof.hex",
             "tests/cases/edit/edit_copy.hex", "tests/cases/edit/edit_hdr_out.hex", "tests/cases/edit/edit_desc_out.hex"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=mixed +seed=1", "+test=control", "+test=reset_core",
                 "+test=reset_fabric", "+test=reset_both", "+test=slots", "+test=ordering", "+test=drain",
                 "+test=keep_ttl", "+test=source_port"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
