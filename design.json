{
  "top": "hankora_pcs",
  "files": [
    "rtl/common/hankora_clock_gate.sv",
    "rtl/common/hankora_clock_or.sv",
    "rtl/common/hankora_clock_mux.sv",
    "rtl/common/hankora_reset_sync.sv",
    "rtl/common/hankora_switch_gate.sv",
    "rtl/common/hankora_sram.sv",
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
    "rtl/quad/pcs_quad.sv",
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
    "rtl/top/hankora_pcs.sv"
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
      "port": "pma_pcie_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pma_pcie_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pma_pcie_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pma_pcie_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pma_kr_0",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "pma_kr_1",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "pma_kr_2",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "pma_kr_3",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pma_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pma_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pma_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pma_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hankora_pcs_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=kr",
      "+test=steering,training_reversed",
      "+test=skp,control_skp",
      "+test=skew,scrambler_standard",
      "+test=slow_line",
      "+test=rate_switch,align_descrambler",
      "+test=registers,status_rate,write_wait +verilator+rand+reset+2",
      "+test=reset_core,reset_entry +watchdog_ns=16000",
      "+test=reset_quad",
      "+test=reset_sweep,training_sets +verilator+rand+reset+2",
      "+test=clear_split,block_lock,training_ident,control_skp_tx"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hankora_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "pcs_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hankora_pcs.tcl",
    "sdc": [
      "sdc/hankora_pcs.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
