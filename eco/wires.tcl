# Wire procedures of the ECO's route: a net's wire as a list of steps, its
# shapes, and the wire written again from the steps in another database

# The decoder's steps of a wire, with layers, vias and pins by name:
#   path LAYER TYPE | junction ID LAYER TYPE | short ID LAYER TYPE | vwire ID LAYER TYPE
#   point X Y | point_ext X Y EXT | via NAME | tech_via NAME | rect DX0 DY0 DX1 DY1
#   iterm INST PIN | bterm NAME | rule NAME
# Each point and via carries the decoder's junction number, so that a later
# junction can name it.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set raw -1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set id [$decoder getJunctionId]
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_VWIRE {
        lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend steps [list point $id {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext $id {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend steps [list via $id [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via $id [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        # The decoder's rectangle cannot be read from Tcl, so its offsets
        # come from the wire's data: the next rectangle code (14 under the
        # mask 0x1F) and the three operands after it.
        while {[incr raw] < [$wire length] && ([$wire getOpcode $raw] & 0x1F) != 14} {}
        if {$raw + 3 >= [$wire length]} {
          error "wires: a rectangle of net [[$wire getNet] getName] is not in its data"
        }
        lappend steps [list rect [$wire getData $raw] [$wire getData [expr {$raw + 1}]] \
          [$wire getData [expr {$raw + 2}]] [$wire getData [expr {$raw + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend steps [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend steps [list bterm [[$decoder getBTerm] getName]]
      } $odb::dbWireDecoder_RULE {
        lappend steps [list rule [[[$decoder getRule] getNonDefaultRule] getName]]
      } default {
        error "wires: unknown wire step $op"
      }
    # The kit's layers have no masks. A via's colour reads as an object that
    # Tcl cannot open, so only the wire's is checked.
    if {[$decoder getColor] ne "NULL"} {
      error "wires: a wire step has a mask colour, which these procedures do not keep"
    }
  }
  return [check_steps $wire $steps]
}

# A wire's shapes other than vias, as the path iterator draws them
proc wire_rects {wire} {
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set rects {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      lappend rects [list [[$path_shape cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
        [$shape yMax]]
    }
  }
  return $rects
}

# Check a wire's steps against the path iterator, which draws every segment
# of the wire though neither its vias nor its rectangles
proc check_steps {wire steps} {
  set block [[$wire getNet] getBlock]
  set tech [[$block getDataBase] getTech]
  set segments {}
  foreach shape [wire_shapes $tech $block [lsearch -all -inline -not -index 0 $steps rect]] {
    if {[lindex $shape 0] ni {via tech_via}} {
      lappend segments $shape
    }
  }
  if {[lsort $segments] ne [lsort [wire_rects $wire]]} {
    error "wires: the steps of net [[$wire getNet] getName] do not draw its segments"
  }
  return $steps
}

# A non-default rule of the block or of the technology
proc find_rule {block name} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDataBase] getTech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "wires: no rule $name"
  }
  return $rule
}

# The shapes that a wire's steps draw: {layer x0 y0 x1 y1} for wires and
# rectangles, {via name x y} and {tech_via name x y} for vias. A segment
# reaches half the layer's width, or the rule's, past each point unless the
# point gives its own extension.
proc wire_shapes {tech block steps} {
  set shapes {}
  set points [dict create]
  set layer NULL
  set width 0
  set last {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      path - short - vwire {
        set layer [$tech findLayer [lindex $step end-1]]
        set width [$layer getWidth]
        set last {}
      }
      junction {
        # A junction goes on from an earlier point, on the layer that the
        # decoder names
        lassign [dict get $points [lindex $step 1]] x y
        set layer [$tech findLayer [lindex $step 2]]
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
      }
      rule {
        set rule [find_rule $block [lindex $step 1]]
        set width [[$rule getLayerRule $layer] getWidth]
      }
      point - point_ext {
        lassign $step kind id x y ext
        if {$kind eq "point"} {
          set ext [expr {$width / 2}]
        }
        if {[llength $last]} {
          lassign $last x0 y0 ext0
          set half [expr {$width / 2}]
          if {$x0 == $x && $y0 == $y} {
            # A point repeated after a via starts the next segment
          } elseif {$y0 == $y} {
            lappend shapes [list [$layer getName] [expr {min($x0, $x) - ($x0 < $x ? $ext0 : $ext)}] \
              [expr {$y - $half}] [expr {max($x0, $x) + ($x0 < $x ? $ext : $ext0)}] [expr {$y + $half}]]
          } elseif {$x0 == $x} {
            lappend shapes [list [$layer getName] [expr {$x - $half}] \
              [expr {min($y0, $y) - ($y0 < $y ? $ext0 : $ext)}] [expr {$x + $half}] \
              [expr {max($y0, $y) + ($y0 < $y ? $ext : $ext0)}]]
          } else {
            error "wires: a diagonal segment from $x0 $y0 to $x $y"
          }
        }
        set last [list $x $y $ext]
        dict set points $id [list $x $y]
      }
      via - tech_via {
        lassign $step kind id name
        lassign $last x y
        if {$kind eq "tech_via"} {
          set via [$tech findVia $name]
        } else {
          set via [$block findVia $name]
        }
        if {$via eq "NULL"} {
          error "wires: no via $name"
        }
        lappend shapes [list $kind $name $x $y]
        # The path goes on from the via on its other layer
        if {[$via getBottomLayer] eq $layer} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set width [$layer getWidth]
        set last [list $x $y [expr {$width / 2}]]
        dict set points $id [list $x $y]
      }
      rect {
        lassign $step kind dx0 dy0 dx1 dy1
        lassign $last x y
        lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] \
          [expr {$y + $dy1}]]
      }
      iterm - bterm {}
      default {
        error "wires: unknown step $step"
      }
    }
  }
  return $shapes
}

# Write a wire again from its steps, in the block that holds the net
proc write_wire {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set path {}
  foreach step $steps {
    # A path's rule follows its first step, so a path is begun only at its
    # first point
    switch -- [lindex $step 0] {
      path - junction - short - vwire {
        set path $step
        set rule NULL
      }
      rule {
        set rule [find_rule $block [lindex $step 1]]
        set layer_rule [$rule getLayerRule [$tech findLayer [lindex $path end-1]]]
        if {[lindex $path 0] ne "path"} {
          error "wires: a rule on a [lindex $path 0], which these procedures do not write"
        }
      }
      point - point_ext - via - tech_via {
        if {[llength $path]} {
          lassign $path kind
          switch -- $kind {
            path {
              if {$rule eq "NULL"} {
                $encoder newPath [$tech findLayer [lindex $path 1]] [lindex $path 2]
              } else {
                $encoder newPath [$tech findLayer [lindex $path 1]] [lindex $path 2] $layer_rule
              }
            }
            junction {
              $encoder newPath [dict get $junctions [lindex $path 1]] [lindex $path 3]
            }
            short {
              $encoder newPathShort [dict get $junctions [lindex $path 1]] [$tech findLayer [lindex $path 2]] \
                [lindex $path 3]
            }
            vwire {
              $encoder newPathVirtualWire [dict get $junctions [lindex $path 1]] \
                [$tech findLayer [lindex $path 2]] [lindex $path 3]
            }
          }
          set path {}
        }
        lassign $step kind id
        switch -- $kind {
          point {
            set new_id [$encoder addPoint [lindex $step 2] [lindex $step 3]]
          }
          point_ext {
            set new_id [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]
          }
          via {
            set via [$block findVia [lindex $step 2]]
            if {$via eq "NULL"} {
              error "wires: no via [lindex $step 2] in the block"
            }
            set new_id [$encoder addVia $via]
          }
          tech_via {
            set new_id [$encoder addTechVia [$tech findVia [lindex $step 2]]]
          }
        }
        dict set junctions $id $new_id
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      iterm {
        set inst [$block findInst [lindex $step 1]]
        if {$inst eq "NULL"} {
          error "wires: no cell [lindex $step 1]"
        }
        $encoder addITerm [$inst findITerm [lindex $step 2]]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $step 1]]
      }
      default {
        error "wires: unknown step $step"
      }
    }
  }
  $encoder end
  return $wire
}
