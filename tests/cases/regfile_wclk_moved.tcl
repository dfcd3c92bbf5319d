# the first 128x64 register file's wclk taken off its own clock buffer and put on the clock port's net
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set regfile ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set regfile $inst
    break
  }
}
if {$regfile eq ""} {
  error "no 128x64 register file in $::env(FAULT_DATABASE)"
}

set pin [$regfile findITerm wclk]
set old [$pin getNet]
set root [[$block findBTerm clk] getNet]
if {$old eq "NULL" || $old eq $root} {
  error "[$regfile getName]/wclk is not on a clock buffer's net"
}
$pin disconnect
$pin connect $root
puts "[$regfile getName]/wclk moved from [$old getName] to [$root getName]"

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
