# Macro placement: matrix copies under the north band, working banks below them

source $::env(FLOORPLAN_TCL)

# Each pair stacks with the upper macro in R0 and the lower one mirrored, so
# that the pins of both, on the macro's south edge, face the band between them.
set roles {
    {matrix_upper_y R0 {u_matrix\.u_copy0\.}}
    {matrix_lower_y MX {u_matrix\.u_copy1\.}}
    {bank_upper_y   R0 {g_bank\[0\]\.u_sram\.}}
    {bank_lower_y   MX {g_bank\[1\]\.u_sram\.}}
}

lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
set site_width 0.48
set halo [ord::microns_to_dbu $floorplan(halo)]
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list $floorplan(matrix_master) $floorplan(bank_master)]} continue
    set name [$inst getName]
    set path [string map {\\ ""} $name]
    set role ""
    foreach candidate $roles {
        if {[regexp -- [lindex $candidate 2] $path]} { set role $candidate }
    }
    if {$role eq ""} { error "no floorplan role for macro $name" }
    lassign $role row orientation

    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set x [expr {$core_x0 + round(($core_x1 - $core_x0 - $width) / 2 / $site_width) * $site_width}]
    place_macro -macro_name $name -location [list $x $floorplan($row)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    incr placed
}
if {$placed != 4} { error "placed $placed macros, expected 4" }
