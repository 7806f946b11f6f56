source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CASE_IN)

# one input of a spare gate moved from its tie net to the island's tie-high net
set block [ord::get_db_block]
set gate [$block findInst spare_axi_nand2_0]
set iterm [$gate findITerm A]
set low [$iterm getNet]
$low setDoNotTouch 0
$gate setDoNotTouch 0
$iterm disconnect
$iterm connect [$block findNet spare_axi_high]
puts "spare_axi_nand2_0/A moved from [$low getName] to spare_axi_high"
write_def $::env(CASE_OUT)
