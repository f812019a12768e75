rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_64x256.sv
rtl/ime_aes_dec_unit.sv
rtl/ime_aes_enc_unit.sv
rtl/ime_aes_inv_mix_columns.sv
rtl/ime_aes_inv_sbox.sv
rtl/ime_aes_mix_columns.sv
rtl/ime_aes_sbox.sv
rtl/ime_aes_tower_inverse.sv
rtl/ime_alpha_step.sv
rtl/ime_axil_port.sv
rtl/ime_beat_pair_buffer.sv
rtl/ime_clock_gate.sv
rtl/ime_fifo.sv
rtl/ime_free_list.sv
rtl/ime_front_end.sv
rtl/ime_hazard_queue.sv
rtl/ime_host_port.sv
rtl/ime_key_expand.sv
rtl/ime_key_loader.sv
rtl/ime_key_ram.sv
rtl/ime_key_table.sv
rtl/ime_media_port.sv
rtl/ime_read_return.sv
rtl/ime_read_tracker.sv
rtl/ime_reset_sync.sv
rtl/ime_skid_buffer.sv
rtl/ime_status.sv
rtl/ime_tracker_ram.sv
rtl/ime_tweak_path.sv
rtl/ime_unit_scheduler.sv
rtl/ime_wbuf_data_ram.sv
rtl/ime_wbuf_enable_ram.sv
rtl/ime_write_buffer.sv
rtl/ime_write_encrypt.sv
rtl/ime_write_merge.sv
rtl/ruhr_ime.sv
tests/tb_ime_pkg.sv
tests/ruhr_ime_tb.sv
