rtl/tdp_pkg.sv
rtl/tdp_phy_stage.sv
rtl/dunleer_tdp.sv
rtl/tdp_channel.sv
rtl/tdp_channel_regs.sv
rtl/tdp_clock_gate.sv
rtl/tdp_ecc_correct.sv
rtl/tdp_ecc_encode.sv
rtl/tdp_ecc_syndrome.sv
rtl/tdp_ecs_log.sv
rtl/tdp_event_count.sv
rtl/tdp_lane_test.sv
rtl/tdp_pc.sv
rtl/tdp_rd_align.sv
rtl/tdp_rd_capture.sv
rtl/tdp_rd_repair.sv
rtl/tdp_reg_bus.sv
rtl/tdp_reset_sync.sv
rtl/tdp_ring_cdc.sv
rtl/tdp_ring_slave.sv
rtl/tdp_slot_pc.sv
rtl/tdp_slot_seq.sv
rtl/tdp_sram_64x256.sv
rtl/tdp_sync.sv
rtl/tdp_top_regs.sv
rtl/tdp_wr_encode.sv
rtl/tdp_wr_lanes.sv
rtl/tdp_wr_stage.sv
sim/fakeram7_64x256.sv
sim/tdp_tsv_pkg.sv
sim/tdp_tsv_field.sv
tb/tdp_tb_pkg.sv
tb/tdp_tb.sv
