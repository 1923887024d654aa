# Kit view lookup

# Return the Liberty file of a cell library or SRAM at one corner
# The PDK's SRAM views come first: the platform's copies give the read data's capacitance limit in farads, not pF.
proc liberty_file {master corner} {
    global platform_dir sram_dir corner_name sram_corner
    if {$master eq "stdcell"} {
        return $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
    }
    foreach dir [list $sram_dir/lib $platform_dir/lib] {
        set path $dir/${master}_$sram_corner($corner).lib
        if {[file exists $path]} { return $path }
    }
    error "no $corner Liberty for $master"
}

# Return the LEF of an SRAM, from the platform first as sign-off does
proc macro_lef {master} {
    global platform_dir sram_dir
    foreach dir [list $platform_dir/lef $sram_dir/lef] {
        if {[file exists $dir/$master.lef]} { return $dir/$master.lef }
    }
    error "no LEF for $master"
}
