# reStructuredText lines of a generated document
set rst {}

proc line {{text ""}} {
  lappend ::rst $text
}

proc table {header rows} {
  line ".. list-table::"
  line "   :header-rows: 1"
  line
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach cell $row {
      line [string trimright "   [expr {$first ? "*" : " "}] - $cell"]
      set first 0
    }
  }
  line
}

proc write_rst {path} {
  set handle [open $path w]
  puts -nonewline $handle [join $::rst \n]
  close $handle
}
