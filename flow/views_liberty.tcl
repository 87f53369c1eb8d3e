# Read-back of the timing views

# Read every model and find its cell
set design $::env(DESIGN)
set failed 0
foreach model $::env(VIEW_MODELS) {
    set library [file rootname [file tail $model]]
    if {[catch {read_liberty $model} message]} {
        puts "views: $model does not read: $message"
        set failed 1
        continue
    }
    set pins [get_lib_pins -quiet $library/$design/*]
    if {![llength $pins]} {
        puts "views: $model holds no cell $library/$design with pins"
        set failed 1
        continue
    }
    puts "views: $model reads, $library/$design has [llength $pins] pins"
}
if {$failed} {
    puts "views: FAIL, a timing view does not read"
    exit 1
}
