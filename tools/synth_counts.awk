$3 == "cells" { total = $1 }
$3 ~ /_ASAP7_75t_/ {
  cell = $3
  count = $1
  if (cell ~ /^DFFASRHQN/) synchronizers += count
  else if (cell ~ /^(DFF|SDF)/) flops += count
  else if (cell ~ /^ICG/) gates += count
  else if (cell ~ /^(BUF|HB)/) buffers += count
  else if (cell ~ /^INV/) inverters += count
  else if (cell ~ /^TIE/) ties += count
  if (cell ~ /_SL$/) slvt += count
}
$3 ~ /^fakeram/ { macros += $1 }
$3 ~ /^cru_/ { blocks += $1 }
END {
  if (total == 0) { print "no cell count in the report\n" > "/dev/stderr"; exit 1 }
  printf "cells %d\n", total
  printf "flip_flops %d\n", flops
  printf "synchronizer_flip_flops %d\n", synchronizers
  printf "clock_gates %d\n", gates
  printf "sram_macros %d\n", macros
  printf "hardened_blocks %d\n", blocks
  printf "buffers %d\n", buffers
  printf "inverters %d\n", inverters
  printf "tie_cells %d\n", ties
  printf "logic_cells %d\n", total - buffers - ties
  printf "slvt_cells %d (%.1f%%)\n", slvt, 100.0 * slvt / total
}
