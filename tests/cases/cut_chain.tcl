# Scan output cut off its chain

source flow/lib/kit.tcl
read_kit_lefs $env(KIT_DIR)
read_def $env(PLACED_DEF)

# Disconnect scan_out[0] from the net of the chain's last flop
set block [ord::get_db_block]
set port [$block findBTerm {scan_out[0]}]
set net [$port getNet]
$port disconnect
odb::dbNet_create $block scan_out_cut
$port connect [$block findNet scan_out_cut]
write_def $env(BAD_DEF)
puts "case: wrote $env(BAD_DEF) with scan_out\[0\] cut from [$net getName]"
