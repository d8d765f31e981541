# PARTITION BLACK BOXES
# keep_hierarchy needs a cost for every instanced black box. The partitions are
# hardened elsewhere, so a nominal one serves.
setattr -mod -set gate_cost_equivalent 1 =lane =pivot

# The black boxes carry the partitions' local parameters, which no netlist
# reader accepts on a hardened macro, so they are dropped.
foreach partition {lane pivot} {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\w+)} $cells] {
    setparam -unset $name t:$partition
  }
}
