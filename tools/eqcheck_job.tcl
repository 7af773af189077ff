# ==============================================================================
# eqcheck_job.tcl : job file for the bank's equivalence proof
# ==============================================================================
#
#   tclsh eqcheck_job.tcl RUN_DIR STAGES_DIR THREADS LIB...

set libs [lassign $argv run_dir stages threads]
set quoted [lmap lib $libs {format '%s' $lib}]

puts "input_paths:"
puts "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts "verilog_design1_top: 'dbp_bank'"
puts "verilog_design2_top: 'dbp_bank'"
puts "liberty_files: \[[join $quoted {, }]\]"
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \['mesh_clk'\]"

# Functional mode: scan enable and scan mode held low
puts "constants: {tst_scan_en: 0, tst_scan_mode: 0}"
puts "hints: \['$stages'\]"
puts "budget_wall_s: 900"
puts "threads: $threads"
