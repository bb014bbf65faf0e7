`verilator_config
// the package serves every unit, so a single unit leaves parameters unused
lint_off -rule UNUSEDPARAM -file "*bfw_pkg.sv"
