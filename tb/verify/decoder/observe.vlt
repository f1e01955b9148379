`verilator_config
// Keep the deinterleaver RAM's port A, scrubber status and array visible to
// the bench, which times a scrub collision from them and plants one upset.
public_flat_rw -module "ecc_ram" -var "a_en"
public_flat_rw -module "ecc_ram" -var "a_we"
public_flat_rw -module "ecc_ram" -var "a_addr"
public_flat_rw -module "ecc_ram" -var "a_wdata"
public_flat_rw -module "ecc_ram" -var "scrub_addr"
public_flat_rw -module "ecc_ram" -var "scrub_read"
public_flat_rw -module "dpram" -var "mem"
// Keep the combined symbol strobe, its gap flag and the branch states visible
// to the bench, which counts the symbols of the strobe cases.
public_flat_rw -module "decoder" -var "sym_valid"
public_flat_rw -module "decoder" -var "sym_gap"
public_flat_rw -module "decoder" -var "usable_b"
// Keep the acquisition strobe, the symbol pop and FRAMES_BAD visible, for the
// check that a search after a flagged symbol waits for a fresh window.
public_flat_rw -module "decoder" -var "acquired"
public_flat_rw -module "decoder" -var "frames_bad"
public_flat_rw -module "dec_sync" -var "pop"
