rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_bank.sv
rtl/sram_store_data.sv
rtl/store_data.sv
rtl/fill_bus_pipe.sv
rtl/bank_slice.sv
rtl/read_select.sv
rtl/load_order.sv
rtl/load_pipe.sv
rtl/store_queue.sv
rtl/commit_ctrl.sv
rtl/snoop_ctrl.sv
rtl/acquire_table.sv
rtl/fill_evict.sv
rtl/reg_port.sv
rtl/swiftlet_stb.sv
