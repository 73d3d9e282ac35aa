{"top": "fifo_block", "clocks": [{"port": "clk", "period_ns": 0.833, "target_ns": 0.833}, {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}]}
