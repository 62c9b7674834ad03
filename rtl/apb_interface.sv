// APB interface and handshake

module apb_interface (
    // APB side
    input  logic        apb_pclk,
    input  logic        apb_rst_n,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [11:0] apb_paddr,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // Core side
    input  logic        clk,
    input  logic        rst_n,
    output logic        reg_access,
    output logic        reg_write,
    output logic [9:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic [31:0] reg_read_data,
    input  logic        reg_error
);

    // APB domain
    logic        settle_first;
    logic        settled;
    logic        core_running;
    logic        acknowledge_seen;
    logic        request;
    logic        held_write;
    logic [9:0]  held_address;
    logic [31:0] held_write_data;
    logic        transfer_start;
    logic        raise_request;
    logic        ready_q;
    logic        error_q;
    logic [31:0] read_data_q;
    logic        unused_apb;

    // Core domain
    logic        request_seen;
    logic        take_request;
    logic        access;
    logic        respond;
    logic        access_write;
    logic [9:0]  access_address;
    logic [31:0] access_write_data;
    logic        acknowledge;
    logic [31:0] response_data;
    logic        response_error;

    // Synchronize the core reset state and the acknowledge
    bit_synchronizer u_sync_core_running (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (rst_n),
        .q     (core_running)
    );

    bit_synchronizer u_sync_acknowledge (
        .clk   (apb_pclk),
        .rst_n (apb_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Hold off transfers until both synchronizers carry their inputs again
    // after an APB reset, so that a running core is not taken as in reset.
    always_ff @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            settle_first <= 1'b0;
            settled <= 1'b0;
        end else begin
            settle_first <= 1'b1;
            settled <= settle_first;
        end
    end

    // Start in the setup phase, which leaves penable and the byte offset unused
    assign unused_apb = &{1'b0, apb_penable, apb_paddr[1:0]};
    assign transfer_start = apb_psel && settled && !request && !ready_q;
    assign raise_request = transfer_start && core_running && !acknowledge_seen;

    // Hold the transfer under the request
    always_ff @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            held_write <= 1'b0;
            held_address <= '0;
            held_write_data <= '0;
        end else if (raise_request) begin
            held_write <= apb_pwrite;
            held_address <= apb_paddr[11:2];
            held_write_data <= apb_pwdata;
        end
    end

    // Request, then complete on the acknowledge or the core reset
    always_ff @(posedge apb_pclk) begin
        if (!apb_rst_n) begin
            request <= 1'b0;
            ready_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= '0;
        end else begin
            ready_q <= 1'b0;
            error_q <= 1'b0;
            read_data_q <= '0;
            if ((transfer_start || request) && !core_running) begin
                request <= 1'b0;
                ready_q <= 1'b1;
                error_q <= 1'b1;
            end else if (request && acknowledge_seen) begin
                request <= 1'b0;
                ready_q <= 1'b1;
                error_q <= response_error;
                read_data_q <= response_data;
            end else if (raise_request) begin
                request <= 1'b1;
            end
        end
    end

    // Drop pready as soon as apb_presetn falls rather than at the next edge
    assign apb_pready = ready_q && apb_rst_n;
    assign apb_pslverr = error_q;
    assign apb_prdata = read_data_q;

    bit_synchronizer u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign take_request = request_seen && !acknowledge && !access && !respond;

    // Take the held transfer into the core domain
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access_write <= 1'b0;
            access_address <= '0;
            access_write_data <= '0;
        end else if (take_request) begin
            access_write <= held_write;
            access_address <= held_address;
            access_write_data <= held_write_data;
        end
    end

    // Access once, answer a cycle later when the counter read has arrived,
    // then acknowledge until the request falls. The error resets to 1 so that
    // an answer taken as a core reset clears the response still reads as an
    // error.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            access <= 1'b0;
            respond <= 1'b0;
            acknowledge <= 1'b0;
            response_data <= '0;
            response_error <= 1'b1;
        end else begin
            access <= take_request;
            respond <= access;
            if (respond) begin
                acknowledge <= 1'b1;
                response_data <= access_write ? '0 : reg_read_data;
                response_error <= reg_error;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    assign reg_access = access;
    assign reg_write = access_write;
    assign reg_address = access_address;
    assign reg_write_data = access_write_data;

endmodule
