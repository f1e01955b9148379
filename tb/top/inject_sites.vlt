`verilator_config
// Single registers after the output voters, and the loop and filter state of
// the demodulators and down-converters, flipped one at a time in segment runs
public_flat_rw -module "tmr_out" -var "q"
public_flat_rw -module "demod" -var "tau"
public_flat_rw -module "demod" -var "step"
public_flat_rw -module "demod" -var "timing_integral"
public_flat_rw -module "demod" -var "phase"
public_flat_rw -module "demod" -var "freq"
public_flat_rw -module "demod" -var "lock_acc"
public_flat_rw -module "demod" -var "amp_acc"
public_flat_rw -module "demod" -var "lock_count"
public_flat_rw -module "demod" -var "tracking"
public_flat_rw -module "demod" -var "lock"
public_flat_rw -module "demod" -var "recent"
public_flat_rw -module "demod" -var "older"
public_flat_rw -module "demod" -var "acc_i"
public_flat_rw -module "demod" -var "acc_q"
public_flat_rw -module "demod" -var "y_i"
public_flat_rw -module "demod" -var "y_q"
public_flat_rw -module "demod" -var "h0_i"
public_flat_rw -module "demod" -var "h1_i"
public_flat_rw -module "demod" -var "h2_i"
public_flat_rw -module "demod" -var "h0_q"
public_flat_rw -module "demod" -var "h1_q"
public_flat_rw -module "demod" -var "h2_q"
public_flat_rw -module "demod" -var "x0_i"
public_flat_rw -module "demod" -var "x0_q"
public_flat_rw -module "ddc_mixer" -var "phase_acc"
public_flat_rw -module "ddc_cic" -var "integ_new"
public_flat_rw -module "ddc_cic" -var "integ_old"
public_flat_rw -module "ddc_cic" -var "comb_new"
public_flat_rw -module "ddc_cic" -var "comb_old"
public_flat_rw -module "ddc_cic" -var "comb_out"
public_flat_rw -module "ddc_fir" -var "line"
public_flat_rw -module "ddc_fir" -var "acc_i"
public_flat_rw -module "ddc_fir" -var "acc_q"
