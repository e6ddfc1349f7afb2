{
  "top": "pcs_quad",
  "files": [
    "rtl/common/hankora_clock_gate.sv",
    "rtl/common/hankora_clock_or.sv",
    "rtl/common/hankora_reset_sync.sv",
    "rtl/common/hankora_switch_gate.sv",
    "rtl/common/hankora_sync.sv",
    "rtl/quad/pcs_gray_pointer.sv",
    "rtl/quad/pcs_gray_sync.sv",
    "rtl/quad/pcs_quad_reset.sv",
    "rtl/quad/pcs_rate_control.sv",
    "rtl/quad/pcs_rate_switch.sv",
    "rtl/quad/pcs_rx_fifo.sv",
    "rtl/quad/pcs_rx_fec_gearbox.sv",
    "rtl/quad/pcs_rx_fec_lock.sv",
    "rtl/quad/pcs_rx_pcie_sync.sv",
    "rtl/quad/pcs_rx_lane.sv",
    "rtl/quad/pcs_tx_fifo.sv",
    "rtl/quad/pcs_tx_fec_encoder.sv",
    "rtl/quad/pcs_tx_gearbox.sv",
    "rtl/quad/pcs_tx_kr_scrambler.sv",
    "rtl/quad/pcs_tx_pcie_scrambler.sv",
    "rtl/quad/pcs_tx_pcie_block.sv",
    "rtl/quad/pcs_tx_lane.sv",
    "rtl/quad/pcs_quad.sv"
  ],
  "inc": [
    "rtl/common"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pma_pcie",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pma_kr",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_pma_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hankora_pcs_tb",
    "files": [
      "rtl/common/hankora_clock_mux.sv",
      "sim/fakeram7_128x64.sv",
      "rtl/common/hankora_sram.sv",
      "rtl/top/hankora_clock_div.sv",
      "rtl/top/hankora_deskew.sv",
      "rtl/top/hankora_event_counter.sv",
      "rtl/top/hankora_fec_correct.sv",
      "rtl/top/hankora_fec_decoder.sv",
      "rtl/top/hankora_kr_descrambler.sv",
      "rtl/top/hankora_lane_buffer.sv",
      "rtl/top/hankora_lane_control.sv",
      "rtl/top/hankora_pcie_descrambler.sv",
      "rtl/top/hankora_regs.sv",
      "rtl/top/hankora_rx_lane.sv",
      "rtl/top/hankora_rx_steering.sv",
      "rtl/top/hankora_tx_steering.sv",
      "rtl/top/hankora_pcs.sv",
      "model/hankora_model_pkg.sv",
      "tb/hankora_tb_pkg.sv",
      "tb/hankora_tb_axi_master.sv",
      "tb/hankora_tb_phy_lane.sv",
      "tb/hankora_tb_core_lane.sv",
      "tb/hankora_pcs_tb.sv"
    ],
    "inc": [
      "rtl/common"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad_0",
    "plusargs": [
      "+test=workload",
      "+test=kr",
      "+test=skp,control_skp",
      "+test=slow_line",
      "+test=registers",
      "+test=reset_quad",
      "+test=block_lock",
      "+test=block_hunt",
      "+test=scan_clock",
      "+test=skew,scrambler_standard",
      "+test=reset_sweep,training_sets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hankora_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/pcs_quad.tcl",
    "sdc": [
      "sdc/pcs_quad.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
