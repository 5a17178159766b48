rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/bdm_writer_pack.sv
rtl/bdm_writer_count.sv
rtl/bdm_writer.sv
rtl/bdm_sched_pick_class.sv
rtl/bdm_sched_pick.sv
rtl/bdm_sched_queue.sv
rtl/bdm_sched.sv
rtl/bdm_regfile.sv
rtl/bdm_lane.sv
rtl/bdm_lane_sum.sv
rtl/bdm_tap_bank.sv
rtl/bdm_lms.sv
rtl/bdm_loop.sv
rtl/bdm_lag_bank.sv
rtl/bdm_engine_slot.sv
rtl/bdm_engine_start.sv
rtl/bdm_engine_end.sv
rtl/bdm_engine.sv
rtl/bdm_ram_arb.sv
rtl/bdm_reader.sv
rtl/bdm_dec_out.sv
rtl/bdm_cfg.sv
rtl/bdm_window.sv
rtl/bdm.sv
