lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
# the ports leave the header and stay as wires
foreach port $ports {
  regsub "\\m$port\\M\\s*,\\s*" $header "" header
  regsub ",\\s*\\m$port\\M\\s*\\)" $header ")" header
  regsub -line "^(\\s*)output(\\s+\\\[\[0-9\]+:\[0-9\]+\\\])?\\s+$port\\s*;" $body "\\1wire\\2 $port;" body
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
