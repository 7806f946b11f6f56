# B0 takes 18.624 um off the south of A0's die, 97 pitches of 0.192 um, so
# that the M4 and M6 tracks of the kept die stay where A0 had them. The
# slices lose 7.328 um each and the row channel 4 um, and cru_order, the top
# region and every north, west and east pin keep their places in the chip.
set die_size {290.615 446.360}
set chip_origin {0 18.624}
set partition_size(cru_slice) {136 150.672}

set partitions {
  u_order  cru_order   4.592 321.360 R0
  u_slice0 cru_slice   4.592 160.704 R0
  u_slice1 cru_slice 149.592 160.704 MY
  u_slice2 cru_slice   4.592   4.032 R0
  u_slice3 cru_slice 149.592   4.032 MY
}
set top_region {149.592 321.360 285.592 444.360}
