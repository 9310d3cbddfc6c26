# LEF abstract of the final block

set flow_dir $::env(FLOW_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)

read_db $flow_dir/6_final.odb

# Block each used layer over the whole die
# Signal pins stay open at the die edge, and the M8 and M9 straps stay supply pins for the top to land on.
set written $views_dir/$top.written.lef
write_abstract_lef -bloat_occupied_layers $written

# Put the view's own title in place of the writer's header
set handle [open $written r]
set text [read $handle]
close $handle
regsub {^(#[^\n]*\n)*} $text "# Abstract of $top, written by flow/abstract.tcl from the final database\n" text
set handle [open $views_dir/$top.lef w]
puts -nonewline $handle $text
close $handle
file delete $written
puts "abstract: wrote $views_dir/$top.lef"
