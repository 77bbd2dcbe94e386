# spare clusters and revision cells, found by their instance names; a kept wrapper's cells are written
# behind a slash, a flattened one's behind a dot

proc spare_cluster {inst} {
  if {[regexp {^(gen_spare_(core|loop|lnk|cfg)\\?\[[0-9]+\\?\]\.u_spare)[./]} [$inst getName] -> cluster]} {
    return $cluster
  }
  return ""
}

proc spare_kind {cluster} {
  regexp {^gen_spare_([a-z]+)} $cluster -> kind
  return $kind
}

proc revision_bit {inst} {
  if {[regexp {^u_cfg\.u_revision[./]gen_bit\\?\[([0-9]+)\\?\]\.u_tie_(hi|lo)$} [$inst getName] -> bit]} {
    return $bit
  }
  return ""
}

# cluster name to its cells
proc spare_clusters {block} {
  set clusters {}
  foreach inst [$block getInsts] {
    set cluster [spare_cluster $inst]
    if {$cluster ne ""} {
      dict lappend clusters $cluster $inst
    }
  }
  return $clusters
}

# revision bit to its pair of tie cells
proc revision_pairs {block} {
  set pairs {}
  foreach inst [$block getInsts] {
    set bit [revision_bit $inst]
    if {$bit ne ""} {
      dict lappend pairs $bit $inst
    }
  }
  return $pairs
}

proc is_spare {inst} {
  expr {[spare_cluster $inst] ne "" || [revision_bit $inst] ne ""}
}

proc spare_name {name} {
  string map {\\ {}} $name
}
