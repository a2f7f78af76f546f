# Bad input for check_clocks: one partition's clock pin and the registers of one leaf buffer moved onto the clock port's net
read_db $::env(DATABASE)
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

set moved {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL"} {
    lappend moved [$inst findITerm clk]
    break
  }
}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set registers [lsearch -all -inline -regexp [lmap iterm $loads {
    expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : [[$iterm getMTerm] getName]}
  }] {^CLK$}]
  if {[llength $registers] == [llength $loads]} {
    lappend moved {*}$loads
    break
  }
}

foreach iterm $moved {
  $iterm disconnect
  $iterm connect $port_net
  puts "moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
write_db $::env(OUT)
