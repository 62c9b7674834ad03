// Workload figures of every channel and stream

module workload_figures;

    // Print what the testbench measured, once it ends
    final begin
        for (int channel = 0; channel < 64; channel++)
            $display("LATENCY channel %0d: %0d cycles", channel, tdc_tb.latency[channel]);
        for (int stream = 0; stream < 8; stream++)
            $display("STAMPS stream %0d: %0d in %0d cycles", stream, tdc_tb.measured_stamps[stream],
                tdc_tb.measure_last - tdc_tb.measure_first + 1);
    end

endmodule

bind tdc_tb workload_figures figures ();
