namespace eval ::so::{}
set ::so::libs [list "cells.lib" "macro0.lib"]
set ::so::annotate "activity.tcl"
