`verilator_config
// Flops of every triplicated copy and the protected RAMs, writable from the
// upset test
public_flat_rw -module "tmr_cell" -var "state"
public_flat_rw -module "ecc_scrub_copy" -var "state"
public_flat_rw -module "sync_bit" -var "sync_meta"
public_flat_rw -module "sync_bit" -var "sync_hold"
public_flat_rw -module "reset_sync_copy" -var "sync_reset"
public_flat_rw -module "dpram" -var "mem"
public_flat_rw -module "count_bank" -var "mem"
// Single data registers, flipped one at a time
public_flat_rw -module "tm_input_data" -var "bit_shift"
public_flat_rw -module "tm_input_data" -var "crc_sum"
public_flat_rw -module "tm_input_data" -var "crc_held"
public_flat_rw -module "tmr_out" -var "q"
public_flat_rw -module "tm_sender" -var "word"
public_flat_rw -module "tc_check" -var "check_word"
public_flat_rw -module "tc_check" -var "crc_sum"
public_flat_rw -module "tc_check" -var "remaining"
public_flat_rw -module "maint_port" -var "rx_byte"
public_flat_rw -module "maint_port" -var "sum"
public_flat_rw -module "maint_port" -var "addr_word"
public_flat_rw -module "maint_port" -var "data_word"
public_flat_rw -module "maint_port" -var "status"
public_flat_rw -module "maint_port" -var "response"
public_flat_rw -module "frame_buffer" -var "held_data"
public_flat_rw -module "cfg_bridge" -var "read_target"
public_flat_rw -module "spi_seq" -var "first_read"
public_flat_rw -module "spi_seq" -var "last_read"
// Send word captures of the telecommand readers and the RAM read register
// they load from
public_flat_rw -module "ecc_ram" -var "a_rdata"
public_flat_rw -module "ecc_ram_shared" -var "a_rdata"
public_flat_rd -module "tc_readers" -var "load_offer"
public_flat_rd -module "tc_readers" -var "verify_offer"
// Bridge accesses as the far sides see them
public_flat_rd -module "ctrl_harness" -var "rx_br_req"
public_flat_rd -module "ctrl_harness" -var "dsp_br_req"
public_flat_rd -module "ctrl_harness" -var "loop_br_req"
public_flat_rd -module "ctrl_harness" -var "br_write"
public_flat_rd -module "ctrl_harness" -var "br_addr"
public_flat_rd -module "ctrl_harness" -var "br_wdata"
// Frames dropped on leaving a telecommand buffer, as counted
public_flat_rd -module "ctrl_top" -var "tc_failed"
