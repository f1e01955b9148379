`verilator_config
// A setting copy takes its copy reset through the flop's synchronous
// set/reset, which it shares with its write, while the other copies of a
// unit take the same synchronized reset asynchronously.
lint_off -rule SYNCASYNCNET -file "*" -match "*tmr_copy*rst*"
