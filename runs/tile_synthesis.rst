Tile synthesis and the choice of ENTRIES
=========================================

The first synthesis of ``sct_tile`` at ``ENTRIES`` = 32 (ORFS, Yosys with
slang, hierarchical, slow corner) gave 26,400 cells and 3,350 um2 before scan,
with 3,513 flip-flops and 71 clock gates. That is the estimate of 26,000 cells
a tile, so ``ENTRIES`` stays at 32. At 16 the register file, its read
multiplexers and the load staging shrink to about half while the multipliers
stay, which would leave the tile well below the estimate (not synthesised; a
trial of the tile RTL alone with Yosys and ABC, RVT only, gave 18,300 cells
at 32, so 16 would be near 12,000).

Two settings decided the run.

- The stock full-adder map puts chains of FAx1 into the multiplier's
  carry-save tree. On a trial of the three-stage multiplier alone, the first
  stage had +74 ps with that map and +370 ps with an empty ``ADDER_MAP_FILE``,
  for 38% more multiplier area. We take the empty map.
- With LVT, RVT and SLVT offered, ABC left 36 to 38% of the cells in SLVT,
  whatever the order, against the cap of 35%. The synthesis hook now moves
  every SLVT cell to LVT, and only timing repair brings SLVT back where a path
  needs it. After placement the tile has 0.0% SLVT.

The scan swap runs right after synthesis, so the core is sized with the
scan flip-flops: 3,508 flops became SDFH cells, and the eight flops of the
four ``sct_sync`` instances stay plain.
