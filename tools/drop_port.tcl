# tclsh tools/drop_port.tcl NETLIST COPY PORT: the copy has PORT as a plain wire
lassign $argv source copy port
set channel [open $source]
set text [read $channel]
close $channel
set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
regsub "\\s*\\m$port\\M\\s*,|,\\s*\\m$port\\M(?=\\s*\\))" $header {} header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub "\\moutput(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port;" $body "wire\\1 $port;" body]} {
  puts stderr "drop_port: no output $port in $source"
  exit 1
}
set channel [open $copy w]
puts -nonewline $channel "$header$body"
close $channel
