# Memory clock pins off the tree

# Take each memory's clock pin off the clock net
# The tree builder would give the memories a macro tree of their own, far
# from the flops' latency. clock_attach.tcl hangs them on the register tree.
set block [ord::get_db_block]
set ::detached_memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set ::memory_clock_net [[$pin getNet] getName]
    $pin disconnect
    lappend ::detached_memories [$inst getName]
}
utl::info FLW 930 "Took [llength $::detached_memories] memory clock pins off $::memory_clock_net."
