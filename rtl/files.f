rtl/rte_reset_sync.sv
rtl/rte_sync.sv
rtl/rte_clock_gate.sv
rtl/rte_sram_256x128.sv
rtl/rte_sram_256x64.sv
rtl/rte_sram_256x32.sv
rtl/rte_sram_64x28.sv
rtl/rte_ack_in.sv
rtl/rte_send_in.sv
rtl/rte_rtx_out.sv
rtl/rte_cpl_out.sv
rtl/rte_regs.sv
rtl/rte_host.sv
rtl/rte_bank.sv
rtl/rte_intake.sv
rtl/rte_read.sv
rtl/rte_estimator.sv
rtl/rte_merge.sv
rtl/rte_writeback.sv
rtl/rte_start_queue.sv
rtl/rte_wheel.sv
rtl/kinghorn_rte.sv
