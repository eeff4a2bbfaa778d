# Scan flops: every register of the top becomes its scan twin, shifting enabled by scan_en

set twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set replaced 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![dict exists $twins [$old_master getName]]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins [$old_master getName]]] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }

    # Until the chains are stitched, each flop shifts its own output back in.
    set output [[$twin findITerm Q] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${name}__q"]
        [$twin findITerm Q] connect $output
    }
    [$twin findITerm SCD] connect $output
    [$twin findITerm SCE] connect $scan_enable

    odb::dbInst_destroy $inst
    $twin rename $name
    incr replaced
}
puts "scan_replace: $replaced flops replaced"
