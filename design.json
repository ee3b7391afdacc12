{
  "top": "tph",
  "files": [
    "rtl/tph_pkg.sv",
    "rtl/tph.sv",
    "rtl/tph_addr_add.sv",
    "rtl/tph_axil.sv",
    "rtl/tph_clkgen.sv",
    "rtl/tph_clock_gate.sv",
    "rtl/tph_counters.sv",
    "rtl/tph_egress.sv",
    "rtl/tph_hdr_decode.sv",
    "rtl/tph_inflight.sv",
    "rtl/tph_ingress.sv",
    "rtl/tph_merge.sv",
    "rtl/tph_qmem_bank.sv",
    "rtl/tph_qread.sv",
    "rtl/tph_reset_sync.sv",
    "rtl/tph_split.sv",
    "rtl/tph_sram_256x128.sv",
    "rtl/tph_sram_256x32.sv",
    "rtl/tph_sram_256x34.sv",
    "rtl/tph_steer.sv",
    "rtl/tph_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tph_tb",
    "files": [
      "tb/tph_ref_pkg.sv",
      "tb/tph_bench_pkg.sv",
      "tb/tph_test_pkg.sv",
      "tb/tph_axil_master.sv",
      "tb/tph_slice_model.sv",
      "tb/tph_queue_engine.sv",
      "tb/tph_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=11 +epochs=6",
      "+test=random +seed=12 +credit=long +epochs=4",
      "+test=random +seed=13 +epochs=6 +ready=25",
      "+test=core_reset +seed=3",
      "+test=axi_reset +seed=4",
      "+test=joint_reset +seed=5",
      "+test=stall +seed=6",
      "+test=tables +seed=7",
      "+test=queue_read +seed=8",
      "+test=shift +seed=9"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tph_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A 240ps 64b Carry-Lookahead Adder in 90nm CMOS",
      "A 64b Adder Using Self-Calibrating Differential Output Prediction Logic"
    ]
  }
}
