{
  "top": "esc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/pm_bank.sv",
    "rtl/mbx_ram.sv",
    "rtl/mii_rx.sv",
    "rtl/rx_buffer.sv",
    "rtl/tx_buffer.sv",
    "rtl/mii_tx.sv",
    "rtl/map_window.sv",
    "rtl/dg_thread.sv",
    "rtl/mem_arbiter.sv",
    "rtl/port_route.sv",
    "rtl/mailbox.sv",
    "rtl/dc_unit.sv",
    "rtl/esc_regs.sv",
    "rtl/host_port.sv",
    "rtl/irq.sv",
    "rtl/flash_stage.sv",
    "rtl/esc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tx_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esc_tb",
    "files": [
      "tb/esc_tb_pkg.sv",
      "tb/esc_tb_check.sv",
      "tb/mii_rx_driver.sv",
      "tb/mii_tx_monitor.sv",
      "tb/mcu_port.sv",
      "tb/esc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=mailbox",
      "+test=resets",
      "+test=loop",
      "+test=line",
      "+test=long_frame",
      "+test=overlong",
      "+test=dc",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/esc_ref.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
