# planted fault for the port-skew stage (flow/skew_eco.tcl): the stage as written, with its move
# step made to move no register, must stop on its last guard, a port register still beyond the
# limit from the mean
set file [open flow/skew_eco.tcl]
set text [read $file]
close $file
set move_test {if {$off <= $move_share * $limit} break}
if {[string first $move_test $text] < 0} { error "plant: the stage's move test was not found" }
set text [string map [list $move_test break] $text]
puts "planted: the port-skew stage moves no register"
uplevel #0 $text
