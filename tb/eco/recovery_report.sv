// ============================================================================
// recovery_report.sv : counts and verdict of the power recovery checks
// ============================================================================

`timescale 1ns/1ps

module recovery_report;

    string test_name = "workload";

    initial
        void'($value$plusargs("test=%s", test_name));

    // Totals over the partitions as FIGURE lines, which the runner lists
    // beside each run's verdict. The lines come after the bench's own
    // verdict, so a failure here prints BENCH FAIL again.
    final begin
        string  names [$];
        longint total [string];
        int     idle  [string];
        int     failures;

        foreach (recovery_pkg::count[i]) begin
            string name;

            name = recovery_pkg::count_name[i];
            if (!total.exists(name)) begin
                names.push_back(name);
                total[name] = 0;
                idle[name]  = 0;
            end
            total[name] += recovery_pkg::count[i];
            if (recovery_pkg::count[i] == 0 && recovery_pkg::required[i])
                idle[name]++;
        end

        foreach (names[n])
            $display("FIGURE recovery_%s %0d", names[n], total[names[n]]);

        failures = 0;
        if (names.size() == 0) begin
            $display("ERROR: no power recovery check is bound into the design");
            failures++;
        end
        if (test_name == "workload")
            foreach (names[n])
                if (idle[names[n]] > 0) begin
                    $display("ERROR: recovery %s never checked in %0d partition(s) of the workload run",
                             names[n], idle[names[n]]);
                    failures++;
                end
        if (failures > 0) begin
            $display("BENCH FAIL: %0d power recovery check(s) without a count", failures);
            $error("power recovery checks not exercised");
        end
    end

endmodule
