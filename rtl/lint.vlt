`verilator_config
// Waive the kit's cell models, which are read only for the wrappers
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
