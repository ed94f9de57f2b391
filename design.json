{
  "top": "vdsp_top",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/vdsp_clock_gate.sv",
    "rtl/vdsp_regfile.sv",
    "rtl/vdsp_multiplier.sv",
    "rtl/vdsp_alu.sv",
    "rtl/vdsp_slice.sv",
    "rtl/vdsp_quad.sv",
    "rtl/vdsp_address_gen.sv",
    "rtl/vdsp_sequencer.sv",
    "rtl/vdsp_stream_in.sv",
    "rtl/vdsp_stream_out.sv",
    "rtl/vdsp_memory_port.sv",
    "rtl/vdsp_network.sv",
    "rtl/vdsp_reset.sv",
    "rtl/vdsp_sram.sv",
    "rtl/vdsp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.658,
      "target_ns": 12.658
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vdsp_tb",
    "files": [
      "tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fir",
      "+test=fir_stress",
      "+test=iir",
      "+test=hazards",
      "+test=config",
      "+test=reset",
      "+test=load",
      "+test=alu",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stress +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "vdsp_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/vdsp_top/config.mk",
    "sdc": [
      "constraints/vdsp_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fir_block_cycles",
    "claimed": 34
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Deep Learning fast inference on FPGA for CMS Muon L1 Trigger studies, section 4.2.1"
    ]
  }
}
