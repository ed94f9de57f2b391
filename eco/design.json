{
  "top": "vdsp_top",
  "files": [
    "build/eco/src/rtl/vdsp_pkg.sv",
    "build/eco/src/rtl/vdsp_clock_gate.sv",
    "build/eco/src/rtl/vdsp_regfile.sv",
    "build/eco/src/rtl/vdsp_multiplier.sv",
    "build/eco/src/rtl/vdsp_alu.sv",
    "build/eco/src/rtl/vdsp_slice.sv",
    "build/eco/src/rtl/vdsp_quad.sv",
    "build/eco/src/rtl/vdsp_address_gen.sv",
    "build/eco/src/rtl/vdsp_sequencer.sv",
    "build/eco/src/rtl/vdsp_stream_in.sv",
    "build/eco/src/rtl/vdsp_stream_out.sv",
    "build/eco/src/rtl/vdsp_memory_port.sv",
    "build/eco/src/rtl/vdsp_network.sv",
    "build/eco/src/rtl/vdsp_reset.sv",
    "build/eco/src/rtl/vdsp_sram.sv",
    "build/eco/src/rtl/vdsp_top.sv"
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
      "build/eco/src/tb/vdsp_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=fir +case_folder=build/eco/src/tests/cases",
      "+test=fir_stress +case_folder=build/eco/src/tests/cases",
      "+test=iir +case_folder=build/eco/src/tests/cases",
      "+test=hazards +case_folder=build/eco/src/tests/cases",
      "+test=config +case_folder=build/eco/src/tests/cases",
      "+test=reset +case_folder=build/eco/src/tests/cases",
      "+test=load +case_folder=build/eco/src/tests/cases",
      "+test=alu +case_folder=build/eco/src/tests/cases",
      "+test=random +seed=1 +case_folder=build/eco/src/tests/cases",
      "+test=random +seed=2 +case_folder=build/eco/src/tests/cases",
      "+test=stress +seed=3 +case_folder=build/eco/src/tests/cases",
      "+test=read_clear +case_folder=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/vdsp_model.py",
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
