# State registers keep their RTL encoding. Recoded state machines leave registers without a partner in
# the RTL, and the register-by-register comparison with the RTL then fails on them and on their fanout.
setattr -set fsm_encoding {"none"} w:*

# The frontend names a function's wires after the absolute path of its source file, and such a name can
# reach the netlist as a register output. Each is cut to the file's own name, so that the netlist and the
# layout do not depend on the folder of the checkout. The yosys prefix keeps Tcl's own cd and rename out.
foreach kind {w c} {
  foreach entry [split [string trim [tee -q -s result.string select -list $kind:*]] \n] {
    set slash [string first / $entry]
    set module [string range $entry 0 [expr {$slash - 1}]]
    set name [string range $entry [expr {$slash + 1}] end]
    set short [regsub -all {/[^$:]*/([^/$:]+\.s?v:)} $name {\1}]
    if {$short ne $name} {
      yosys cd $module
      yosys rename $name $short
      yosys cd ..
    }
  }
}
