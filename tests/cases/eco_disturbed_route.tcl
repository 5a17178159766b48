# The metal-only ECO stage with a router that, once it is done, gives one base cell its twin of
# another threshold and takes the wires off one patched net, for make eco-metal-fails: the stage must
# then fail its base-layer and route checks, naming that cell and that net.
rename detailed_route route_as_usual
proc detailed_route {args} {
    route_as_usual {*}$args
    set block [ord::get_db_block]
    set inst [$block findInst $::env(ECO_SWAPPED_CELL)]
    set master [$inst getMaster]
    foreach {from to} {_L _R _R _L _SL _L} {
        set twin [[ord::get_db] findMaster [regsub "${from}\$" [$master getName] $to]]
        if {$twin ne "NULL" && $twin ne $master} break
    }
    $inst swapMaster $twin
    odb::dbWire_destroy [[$block findNet $::env(ECO_CUT_NET)] getWire]
}
source flow/eco_metal.tcl
