// ============================================================================
// memory_idle_pkg.sv : shift-cycle tallies of every memory macro
// ============================================================================

package memory_idle_pkg;

    // One entry a macro, in the order of registration
    string macro_name  [$];
    int    shift_edges [$];
    int    enable_high [$];
    int    enable_x    [$];
    int    bist_select [$];
    int    first_cycle [$];
    real   first_time  [$];

    function automatic int register(string name);
        macro_name.push_back(name);
        shift_edges.push_back(0);
        enable_high.push_back(0);
        enable_x.push_back(0);
        bist_select.push_back(0);
        first_cycle.push_back(0);
        first_time.push_back(0.0);
        return macro_name.size() - 1;
    endfunction

endpackage
