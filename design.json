{
  "top": "csc_top",
  "files": [
    "rtl/csc_clock_gate.sv",
    "rtl/csc_sram_128x64.sv",
    "rtl/csc_sram_256x32.sv",
    "rtl/csc_pilot.sv",
    "rtl/csc_branch_metric.sv",
    "rtl/csc_trellis.sv",
    "rtl/csc_traceback.sv",
    "rtl/csc_delay_buffer.sv",
    "rtl/csc_output.sv",
    "rtl/csc_slice_bist.sv",
    "rtl/csc_slice.sv",
    "rtl/csc_sync.sv",
    "rtl/csc_reset_sync.sv",
    "rtl/csc_reset_tree.sv",
    "rtl/csc_south_port.sv",
    "rtl/csc_north_port.sv",
    "rtl/csc_spine_row.sv",
    "rtl/csc_ahb_slave.sv",
    "rtl/csc_revision.sv",
    "rtl/csc_reg_bank.sv",
    "rtl/csc_bist_ctrl.sv",
    "rtl/csc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": false
    }
  ],
  "bench": {
    "top": "csc_top_tb",
    "files": [
      "build/bench/csc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slips,boundary,pilot_ties,echo,acquire",
      "+test=lag,lag_edge,gaps,extremes",
      "+test=core_reset,fabric_reset,both_resets,gap_acquire,no_pilots,corr_acquire",
      "+test=bist",
      "+test=bist_clear +sram_fault=3:5:17:1,1:2:40:1,0:7:28:1,0:7:45:1",
      "+test=bist_fault +sram_fault=6:10:0:0,n:1:2:8:0",
      "+test=bist_decoder +sram_fault=a:2:5:67:33,n:5:9:180:0,c:0:8:64:4:0:224:4:1",
      "+test=bist_transition +sram_fault=t:3:8:200:13:1,t:4:2:90:41:0",
      "+test=bist_coupling +sram_fault=c:0:3:10:2:1:30:2:1,c:0:3:30:2:0:20:2:0,c:1:8:64:20:0:224:20:0,c:6:7:17:3:1:49:3:0,c:6:7:49:3:1:33:3:0,c:7:9:240:6:0:144:7:0,c:4:8:64:4:0:224:4:1,c:5:8:64:4:0:224:4:1",
      "+test=bist_pair_overflow +sram_fault=n:1:8:100:0,t:4:9:150:3:1,t:5:9:150:3:1",
      "+test=bist_full +sram_fault=n:2:4:40:1,n:3:9:200:1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csc_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "csc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/csc_top.sdc"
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
