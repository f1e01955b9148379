`verilator_config
// Flops of every triplicated copy cell and the protected RAM arrays, written
// by the upset injection
public_flat_rw -module "tmr_cell" -var "state"
public_flat_rw -module "tmr_setting_cell" -var "state"
public_flat_rw -module "tmr_setting_cell" -var "staged"
public_flat_rw -module "tmr_launch_cell" -var "state"
public_flat_rw -module "dec_tmr_cell" -var "state"
public_flat_rw -module "mod_frames_state" -var "state"
public_flat_rw -module "ecc_scrub_copy" -var "state"
public_flat_rw -module "ecc_scrub_copy" -var "a_match"
public_flat_rw -module "ecc_scrub_copy" -var "b_match"
public_flat_rw -module "ecc_scrub_copy" -var "a_write_q"
public_flat_rw -module "ecc_scrub_copy" -var "a_touch_q"
public_flat_rw -module "ecc_scrub_copy" -var "b_write_q"
public_flat_rw -module "ecc_scrub_copy" -var "b_touch_q"
public_flat_rw -module "sync_bit" -var "sync_meta"
public_flat_rw -module "sync_bit" -var "sync_hold"
public_flat_rw -module "reset_sync_copy" -var "sync_reset"
public_flat_rw -module "reset_branch_copy" -var "rst_out"
public_flat_rw -module "dpram" -var "mem"
public_flat_rw -module "count_bank" -var "mem"
// Marks the SECDED RAMs among the dpram instances, and the count bank
public_flat_rd -module "ecc_ram" -var "corrected_count"
public_flat_rd -module "ecc_ram_shared" -var "corrected_count"
public_flat_rd -module "count_bank" -var "corrected_count"
