{
  "top": "hdr_deinterleaver",
  "files": [
    "rtl/sync_cell.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x256.v",
    "rtl/sram_128x64.v",
    "rtl/ingress_fifo.v",
    "rtl/tag_splitter.v",
    "rtl/status_unit.v",
    "rtl/raw_row_store.v",
    "rtl/encoder_slice.v",
    "rtl/pool_allocator.v",
    "rtl/compressed_pool.v",
    "rtl/decoder_slice.v",
    "rtl/decoded_row_store.v",
    "rtl/aligner.v",
    "rtl/egress_stage.v",
    "rtl/hdr_deinterleaver.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_ingress", "period_ns": 1.428, "target_ns": 1.428}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ingress_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hdr_deinterleaver_tb",
    "files": [
      "tb/hdr_image_pkg.sv",
      "tb/hdr_deinterleaver_tb.sv",
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_L.v"
    ],
    "inc": [],
    "data": [
      "tests/cases/overflow_params.hex",
      "tests/cases/overflow_rows.hex",
      "tests/cases/overflow_status.hex",
      "tests/cases/workload_params.hex",
      "tests/cases/workload_lengths.hex",
      "tests/cases/clear_on_read_steps.hex",
      "tests/cases/clear_on_read_packets.hex"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=basic",
      "+test=handshake +seed=3",
      "+test=row_errors",
      "+test=overflow",
      "+test=config_status +then=counter_mode",
      "+test=core_reset",
      "+test=ingress_reset +then=recovery +seed=1 +loss_cases=16",
      "+test=latency",
      "+test=workload",
      "+test=capacity +ingress_ns=0.909",
      "+test=lost_late",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/codec.py",
  "macros": ["fakeram7_256x256", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
