# Flatten an SDC into one file

lassign $argv source_file target_file

# Expand each sourced file of the same folder in place
proc expand {path} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set text ""
    foreach line $lines {
        if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
            append text [expand [file join [file dirname $path] $name]]
        } else {
            append text $line\n
        }
    }
    return $text
}

set channel [open $target_file w]
puts $channel "# Flattened from $source_file by constraints/flatten.tcl; edit the sources"
puts -nonewline $channel [expand $source_file]
close $channel
