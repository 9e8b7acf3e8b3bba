set flow $::env(FLOW_DIR)
set top $::env(TOP)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)

read_db $flow/final/$top.odb

# Every layer that the block uses is obstructed over the whole block. On
# TopMetal1 this covers the supply pins too, which the chip reaches from
# TopMetal2.
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/partial_$top.lef
file rename -force $views/partial_$top.lef $views/$top.lef

write_verilog -include_pwr_gnd $views/partial_$top.v
file rename -force $views/partial_$top.v $views/$top.v
puts "views_abstract: $views/$top.lef and $views/$top.v written"
