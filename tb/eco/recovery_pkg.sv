// ============================================================================
// recovery_pkg.sv : tallies of the power recovery assertions
// ============================================================================

package recovery_pkg;

    // One entry a counter of one bound checker
    string  scope_name [$];
    string  count_name [$];
    bit     required   [$];
    longint count      [$];

    // A required counter must move in the workload run, so that a run in
    // which a skip or a stopped register never occurs cannot pass quietly.
    function automatic int register(string scope, string name, bit must_move);
        scope_name.push_back(scope);
        count_name.push_back(name);
        required.push_back(must_move);
        count.push_back(0);
        return count.size() - 1;
    endfunction

    // Scope of a bound checker: its own instance name taken off %m
    function automatic string parent(string path);
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".")
                return path.substr(0, i - 1);
        return path;
    endfunction

    // One of two words, as a string rather than a padded literal
    function automatic string choose(bit condition, string yes, string no);
        return condition ? yes : no;
    endfunction

    // Failures go through the bench, so that they count against its verdict
    function automatic void fail(string scope, string check, string text);
        fayette_tb_pkg::fail($sformatf("recovery %s in %s: %s", check, scope, text));
    endfunction

endpackage
