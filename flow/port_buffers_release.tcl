# Port buffers free for resizing again (POST_GLOBAL_PLACE_TCL)
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 0
        }
    }
}
