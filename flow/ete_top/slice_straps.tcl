# TopMetal1 straps over the slices

# The slices' abstracts block TopMetal1, so the core grid stops at their edges. Each slice strap is drawn
# again on the top's net exactly over the slice's own pin, from the slice's south edge to the core's north
# edge, where it meets the top's strap of the same pitch in the spine.
source $::env(FLOW_DIR)/layout.tcl
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set core_top [[$block getCoreArea] yMax]
foreach name [instances_of $block $::env(SLICE)] {
  set slice [$block findInst $name]
  lassign [$slice getLocation] origin_x origin_y
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[[$slice getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
          odb::dbSBox_create $swire $layer [expr {$origin_x + [$box xMin]}] $origin_y \
            [expr {$origin_x + [$box xMax]}] $core_top STRIPE
          # Supply pins of the top's abstract, so that the chip's grid can reach the slices from above
          set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
          odb::dbBox_create $bpin $layer [expr {$origin_x + [$box xMin]}] $origin_y \
            [expr {$origin_x + [$box xMax]}] $core_top
          $bpin setPlacementStatus FIRM
        }
      }
    }
  }
}
