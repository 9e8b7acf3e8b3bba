source [file dirname [info script]]/setup.tcl
load_checkpoint eco

file mkdir $flow/final
write_def $flow/final/$top.def
write_verilog $flow/final/$top.v
save_checkpoint final
