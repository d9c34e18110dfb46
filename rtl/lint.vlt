`verilator_config
// kit cell models are not ours to lint
lint_off -file "*/stdcell/*"
lint_off -rule SPECIFYIGN
// helper functions take whole fields and use only some bits
lint_off -rule UNUSEDSIGNAL -file "*/ors_pkg.sv"
