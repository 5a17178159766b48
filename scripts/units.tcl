# Units of the block by instance name, and the classes of cells that the layout adds.

# first match wins
set unit_patterns {
    {^u_engine\.u_regfile\.}          {register file}
    {^u_engine\.g_lane}               {lanes}
    {^u_engine\.u_lane_sum\.}         {lane sum}
    {^u_engine\.u_lms\.}              {LMS}
    {^u_engine\.u_loop\.}             {loop}
    {^u_engine\.u_lag_bank\.}         {lag bank}
    {^u_engine\.g_bank}               {tap banks}
    {^u_engine\.}                     {engine control}
    {^u_writer\.}                     {writer}
    {^u_sched\.}                      {scheduler}
    {^u_reader\.}                     {reader}
    {^u_ram_arb\.}                    {RAM arbiter}
    {^u_window\.}                     {window}
    {^u_cfg\.}                        {configuration}
    {^u_dec_out\.}                    {decision output}
    {^u_(core|ctl)_rst_sync\.}        {reset synchronizers}
    {^u_(smp_ram[0-3]|fs_ram|lag_ram)\.} {SRAMs}
}
# short names of the units, for spare cells
set unit_tags {
    {register file} regfile lanes lanes {lane sum} lane_sum LMS lms loop loop {lag bank} lag_bank
    {tap banks} tap_banks {engine control} engine writer writer scheduler sched reader reader
    {RAM arbiter} ram_arb window window configuration cfg {decision output} dec_out
}

set units {}
foreach {pattern unit} $unit_patterns {
    if {$unit ni $units} { lappend units $unit }
}

# Cells the layout adds carry the name of the step that made them.
set added_patterns {
    {^spare_}                                {spares}
    {^clkbuf_|^clkload|_clk_balance[0-9]+$}  {clock tree}
    {^hold[0-9]+$}                           {hold repair}
    {^(rebuffer|split|gain)[0-9]+$}          {timing repair}
    {^(load_slew|max_length|max_cap|wire)[0-9]+$} {slew and load repair}
    {^(input|output)[0-9]+$}                 {port buffers}
}
set added_rows {}
foreach {pattern row} $added_patterns { lappend added_rows $row }
lappend added_rows {taps and fill}
set physical_rows {{taps and fill}}

# Unnamed cells of synthesis, and the gates that the layout's restructuring remaps, are logic.
proc cell_class {name master} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return "taps and fill" }
    foreach {pattern unit} $::unit_patterns {
        if {[regexp $pattern $name]} { return unit:$unit }
    }
    if {[regexp {^_[0-9]+_$|^remap[0-9]+$} $name]} { return logic }
    foreach {pattern row} $::added_patterns {
        if {[regexp $pattern $name]} {
            return [expr {$row in {{clock tree} spares} ? $row : "repair:$row"}]
        }
    }
    return unknown
}
