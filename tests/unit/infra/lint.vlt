`verilator_config
// The descriptor unpacker of the shared package reads only the fields that it returns.
lint_off -rule UNUSEDSIGNAL -file "*/psrx_pkg.sv" -match "*'words'*"
