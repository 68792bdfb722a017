# ----------------------------------------------------------------------------
# views.tcl : hand-off parasitics, timing views and constraints
# ----------------------------------------------------------------------------

set block_name $::env(BLOCK)
source flow/$block_name/setup.tcl
set_thread_count $threads
set stage_dir $::env(STAGE_DIR)
set step      $::env(VIEW_STEP)

if {$step eq "parasitics"} {

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------

    # This step runs in OpenROAD on the final DEF, as sign-off extracts.
    set ::env(DEF)   $::env(FINAL)/$block_name.def
    set ::env(SPEFS) [lmap corner {slow fast} { string cat $stage_dir/${block_name}_$corner.spef }]
    source flow/lib/extract.tcl

} else {

    # ------------------------------------------------------------------------
    # Design at one corner
    # ------------------------------------------------------------------------

    # With several corners loaded, a timing view takes the slow clock-to-output
    # at the fast corner too, so each corner has sessions of its own, with
    # that corner's Liberty alone.
    set corner $::env(VIEW_CORNER)
    set spef   $stage_dir/${block_name}_$corner.spef
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    foreach lib [set ${corner}_libs] { read_liberty $lib }
    read_db $::env(FINAL)/$block_name.odb
    read_spef $spef
    set ::clock_tree_built 1
}

if {$step eq "model"} {

    # ------------------------------------------------------------------------
    # Timing view and abstract
    # ------------------------------------------------------------------------

    # The driving cell names the slow library, and a timing view would count
    # it into every arc, so the view is written from the constraints without it.
    set channel [open constraints/func.sdc]
    set constraints [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
    close $channel
    set view_sdc $stage_dir/func_${corner}_undriven.sdc
    set channel [open $view_sdc w]
    puts $channel $constraints
    close $channel

    # The timer keeps the nets it reduced for the constraints' first arrival,
    # so the SPEF is read again once they are in, as at sign-off.
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef

    # The view's checks hold the derates of the constraints, but its delay
    # arcs are nominal, so a top must derate the instance as its own cells.
    write_timing_model -library_name ${block_name}_$corner $stage_dir/${block_name}_$corner.lib
    if {$corner eq "slow"} { write_abstract_lef $stage_dir/$block_name.lef }

} elseif {$step eq "constraints"} {

    # ------------------------------------------------------------------------
    # Constraints of one mode
    # ------------------------------------------------------------------------

    # Port budgets count from the register nearest the mean clock arrival,
    # which the constraints choose on this corner's wires.
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    write_sdc -digits 6 $stage_dir/${block_name}_${mode}_$corner.sdc

    # Early and late clock latency of every register, in ps. The port
    # budgets count from one of them, the register nearest the mean.
    set channel [open $stage_dir/${block_name}_${mode}_$corner.latency w]
    foreach pin [all_registers -clock_pins] {
        puts $channel [join [list [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
    close $channel
}
