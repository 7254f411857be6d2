# ---------------------------------------------------------------------------
# tile_macro_off_grid.tcl: an SRAM fixed across the core edge, off grid
# ---------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/fakeram7_256x32.lef

set block [ord::get_db_block]
set sram  [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x32] u_class_ram]

# Origin off the site grid and left of the core
$sram setOrigin 1001 8640
$sram setPlacementStatus FIRM
