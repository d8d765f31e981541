`verilator_config
// The bench is left uninstrumented, because expression coverage evaluates
// terms that carry calls of its random number generator and so changes its
// stimulus.
coverage_off -file "tb/*"
coverage_off -file "models/*"
