proc report_stage {name} {
    set file $::env(REPORTS)/$name.rpt
    set block [ord::get_db_block]

    # cells by threshold voltage, without taps and fill
    set counts [dict create L 0 R 0 SL 0]
    set cells 0
    set area 0.0
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        set area [expr {$area + [$master getArea] / double($dbu * $dbu)}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
        }
    }
    # free area: the core less the macros and their keep-outs
    set keepout [expr {int(2.0 * $dbu)}]
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy]}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set dx [expr {min([$box xMax] + $keepout, [$core xMax]) - max([$box xMin] - $keepout, [$core xMin])}]
        set dy [expr {min([$box yMax] + $keepout, [$core yMax]) - max([$box yMin] - $keepout, [$core yMin])}]
        set free [expr {$free - double($dx) * $dy}]
    }
    set free [expr {$free / ($dbu * $dbu)}]
    set lines [list "cells $cells" [format "cell_area %.0f um2" $area] \
        [format "utilization %.1f%% of %.0f um2 free" [expr {100.0 * $area / $free}] $free]]
    dict for {vt count} $counts {
        lappend lines [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
    }

    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]

    tee -file $file -append {report_design_area}
    tee -file $file -append {report_worst_slack -max -digits 1}
    tee -file $file -append {report_tns -max -digits 1}
    tee -file $file -append {report_worst_slack -min -digits 1}
    report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS)/$name.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $::env(REPORTS)/$name.paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::env(REPORTS)/$name.drv.rpt
}
