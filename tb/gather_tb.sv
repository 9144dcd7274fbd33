`timescale 1ns/1ps

module gather_tb;

    // REGISTER MAP
    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_CONFIG = 12'h004;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_DROPS = 12'h010;
    localparam logic [11:0] REG_MEMERRS = 12'h014;
    localparam logic [11:0] REG_LINES = 12'h018;
    localparam logic [11:0] REG_ERRLINES = 12'h01C;
    localparam logic [11:0] REG_STAGE = 12'h020;
    localparam logic [11:0] REG_COMMAND = 12'h040;
    localparam logic [11:0] REG_VALID_LO = 12'h044;
    localparam logic [11:0] REG_VALID_HI = 12'h048;

    localparam logic [31:0] ID_VALUE = 32'h4741_0100;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    localparam logic [1:0] STATUS_OKAY = 2'd0;
    localparam logic [1:0] STATUS_DESC = 2'd1;
    localparam logic [1:0] STATUS_RANGE = 2'd2;
    localparam logic [1:0] STATUS_MEMERR = 2'd3;

    localparam int OP_COMMIT = 0;
    localparam int OP_INVALIDATE = 1;
    localparam int OP_READ_BACK = 2;
    localparam int OP_RESERVED = 3;

    localparam int RECORD_WORDS = 18;
    localparam int MAX_REQUESTS = 2048;
    localparam int MAX_ERROR_LINES = 64;
    localparam int NO_EDGE = -1;

    // CLOCKS
    // aclk toggles on every rising edge of clk, so odd clk edges are aclk edges.
    logic clk = 1'b0;
    logic aclk = 1'b0;
    real period_ns = 0.909;
    real high_ns = 0.454;
    real low_ns = 0.455;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.909;
        end
        high_ns = $floor(period_ns * 500.0) / 1000.0;
        low_ns = period_ns - high_ns;
        forever begin
            #(low_ns);
            clk = 1'b1;
            aclk = !aclk;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // DUT PORTS
    logic rst_n = 1'b0;
    logic aresetn = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    logic fab_req_valid = 1'b0;
    logic fab_req_ready;
    logic [25:0] fab_req_line = '0;
    logic [7:0] fab_req_id = '0;
    logic fab_rsp_valid;
    logic fab_rsp_ready = 1'b0;
    logic [511:0] fab_rsp_data;
    logic [7:0] fab_rsp_id;
    logic [1:0] fab_rsp_status;

    logic mem_req_valid;
    logic mem_req_ready = 1'b0;
    logic [41:0] mem_req_addr;
    logic [5:0] mem_req_tag;
    logic mem_rsp_valid = 1'b0;
    logic mem_rsp_ready;
    logic [5:0] mem_rsp_tag = '0;
    logic [511:0] mem_rsp_data = '0;
    logic mem_rsp_error = 1'b0;

    logic cfg_awvalid = 1'b0;
    logic cfg_awready;
    logic [9:0] cfg_awaddr = '0;
    logic cfg_wvalid = 1'b0;
    logic cfg_wready;
    logic [31:0] cfg_wdata = '0;
    logic [3:0] cfg_wstrb = '0;
    logic cfg_bvalid;
    logic cfg_bready = 1'b0;
    logic [1:0] cfg_bresp;
    logic cfg_arvalid = 1'b0;
    logic cfg_arready;
    logic [9:0] cfg_araddr = '0;
    logic cfg_rvalid;
    logic cfg_rready = 1'b0;
    logic [31:0] cfg_rdata;
    logic [1:0] cfg_rresp;

    gather dut (
        .clk(clk),
        .aclk(aclk),
        .rst_n(rst_n),
        .aresetn(aresetn),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .fab_req_valid(fab_req_valid),
        .fab_req_ready(fab_req_ready),
        .fab_req_line(fab_req_line),
        .fab_req_id(fab_req_id),
        .fab_rsp_valid(fab_rsp_valid),
        .fab_rsp_ready(fab_rsp_ready),
        .fab_rsp_data(fab_rsp_data),
        .fab_rsp_id(fab_rsp_id),
        .fab_rsp_status(fab_rsp_status),
        .mem_req_valid(mem_req_valid),
        .mem_req_ready(mem_req_ready),
        .mem_req_addr(mem_req_addr),
        .mem_req_tag(mem_req_tag),
        .mem_rsp_valid(mem_rsp_valid),
        .mem_rsp_ready(mem_rsp_ready),
        .mem_rsp_tag(mem_rsp_tag),
        .mem_rsp_data(mem_rsp_data),
        .mem_rsp_error(mem_rsp_error),
        .cfg_awvalid(cfg_awvalid),
        .cfg_awready(cfg_awready),
        .cfg_awaddr(cfg_awaddr),
        .cfg_wvalid(cfg_wvalid),
        .cfg_wready(cfg_wready),
        .cfg_wdata(cfg_wdata),
        .cfg_wstrb(cfg_wstrb),
        .cfg_bvalid(cfg_bvalid),
        .cfg_bready(cfg_bready),
        .cfg_bresp(cfg_bresp),
        .cfg_arvalid(cfg_arvalid),
        .cfg_arready(cfg_arready),
        .cfg_araddr(cfg_araddr),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rready(cfg_rready),
        .cfg_rdata(cfg_rdata),
        .cfg_rresp(cfg_rresp)
    );

    // RUN CONTROL
    string test_name = "";
    int unsigned seed = 1;
    int failures = 0;
    int edge_limit = 60000;
    int next_edge = 1;
    bit checks_on = 1'b0;
    bit junk_inputs = 1'b0;

    // A reset is given as the first edge that samples it low and its length in clk edges.
    int rst_start = NO_EDGE;
    int rst_length = 0;
    int arst_start = NO_EDGE;
    int arst_length = 0;
    int count_from_edge = 0;
    int cancel_edge = NO_EDGE;

    function automatic void report_fail(input string message);
        failures++;
        $display("BENCH FAIL %s (edge %0d)", message, next_edge);
        if (failures >= 10) begin
            $display("BENCH FAIL stopped after %0d failures", failures);
            $finish;
        end
    endfunction

    function automatic void fatal(input string message);
        failures++;
        $display("BENCH FAIL %s (edge %0d)", message, next_edge);
        $finish;
    endfunction

    function automatic bit chance(input int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // Loop bounds are kept in variables so that Verilator does not unroll the loops over
    // line bytes and staging words, which would multiply the compiled model many times over.
    int line_bytes = 64;
    int descriptor_words = 8;

    // MEMORY CONTENT AND ELEMENT MAPPING
    // The top byte of the product depends on every address bit. The constant was chosen so
    // that a change of one or two address bits, or of up to 63 bytes, always changes the byte.
    function automatic logic [7:0] memory_byte(input logic [47:0] address);
        logic [63:0] product;
        product = {16'b0, address} * 64'h27A3_9B2F_7F2A_EE93;
        return product[63:56];
    endfunction

    function automatic logic [511:0] memory_line(input logic [41:0] line);
        logic [511:0] data;
        for (int b = 0; b < line_bytes; b++) begin
            data[8*b +: 8] = memory_byte({line, 6'(b)});
        end
        return data;
    endfunction

    function automatic logic [255:0] descriptor(input logic [47:0] base, input int size_log2,
                                                input int c0, input int c1, input int c2, input int c3,
                                                input int s0, input int s1, input int s2, input int s3);
        logic [255:0] desc;
        desc = '0;
        desc[47:0] = base;
        desc[50:48] = 3'(size_log2);
        desc[95:64] = s0;
        desc[127:96] = s1;
        desc[159:128] = s2;
        desc[191:160] = s3;
        desc[207:192] = 16'(c0);
        desc[223:208] = 16'(c1);
        desc[239:224] = 16'(c2);
        desc[255:240] = 16'(c3);
        return desc;
    endfunction

    function automatic bit commit_accepts(input logic [255:0] desc);
        int size;
        if (desc[50:48] > 3) return 1'b0;
        if (desc[207:192] == 0 || desc[223:208] == 0 || desc[239:224] == 0 || desc[255:240] == 0) return 1'b0;
        size = 1 << desc[50:48];
        if (desc[47:0] % size != 0) return 1'b0;
        for (int k = 0; k < 4; k++) begin
            if (desc[64 + 32*k +: 32] % size != 0) return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic longint unsigned element_total(input logic [255:0] desc);
        longint unsigned total;
        total = 64'(desc[207:192]) * 64'(desc[223:208]) * 64'(desc[239:224]) * 64'(desc[255:240]);
        return total;
    endfunction

    function automatic logic [47:0] element_address(input logic [255:0] desc, input longint unsigned element);
        longint unsigned c0;
        longint unsigned c1;
        longint unsigned c2;
        longint unsigned digit [4];
        logic [63:0] sum;
        c0 = 64'(desc[207:192]);
        c1 = 64'(desc[223:208]);
        c2 = 64'(desc[239:224]);
        digit[0] = element % c0;
        digit[1] = (element / c0) % c1;
        digit[2] = (element / (c0 * c1)) % c2;
        digit[3] = element / (c0 * c1 * c2);
        sum = {16'b0, desc[47:0]};
        for (int k = 0; k < 4; k++) begin
            sum = sum + digit[k] * {{32{desc[95 + 32*k]}}, desc[64 + 32*k +: 32]};
        end
        return sum[47:0];
    endfunction

    bit error_line [logic [41:0]];

    function automatic void model_line(input logic [255:0] desc, input bit valid, input logic [19:0] line,
                                       output logic [511:0] data, output logic [1:0] status);
        int size;
        int per_line;
        longint unsigned total;
        longint unsigned first;
        logic [47:0] address;
        bit failed;
        data = '0;
        failed = 1'b0;
        if (!valid) begin
            status = STATUS_DESC;
            return;
        end
        size = 1 << desc[50:48];
        per_line = 64 / size;
        total = element_total(desc);
        first = 64'(line) * 64'(per_line);
        if (first >= total) begin
            status = STATUS_RANGE;
            return;
        end
        for (int j = 0; j < per_line; j++) begin
            if (first + 64'(j) < total) begin
                address = element_address(desc, first + 64'(j));
                if (error_line.exists(address[47:6])) failed = 1'b1;
                for (int b = 0; b < size; b++) begin
                    data[8*(j*size + b) +: 8] = memory_byte(address + 48'(b));
                end
            end
        end
        if (failed) begin
            data = '0;
            status = STATUS_MEMERR;
        end
        else begin
            status = STATUS_OKAY;
        end
    endfunction

    function automatic int lines_touched(input logic [255:0] desc, input logic [19:0] line);
        logic [41:0] seen [$];
        int size;
        int per_line;
        bit found;
        longint unsigned total;
        longint unsigned first;
        logic [47:0] address;
        size = 1 << desc[50:48];
        per_line = 64 / size;
        total = element_total(desc);
        first = 64'(line) * 64'(per_line);
        for (int j = 0; j < per_line; j++) begin
            if (first + 64'(j) < total) begin
                address = element_address(desc, first + 64'(j));
                found = 1'b0;
                foreach (seen[i]) begin
                    if (seen[i] == address[47:6]) found = 1'b1;
                end
                if (!found) seen.push_back(address[47:6]);
            end
        end
        return seen.size();
    endfunction

    // CASE FILES
    logic [31:0] desc_file [9*64];
    logic [31:0] req_file [1 + RECORD_WORDS*MAX_REQUESTS];
    logic [31:0] err_file [1 + 2*MAX_ERROR_LINES];
    int request_total = 0;

    function automatic logic [25:0] record_line(input int record);
        return req_file[1 + RECORD_WORDS*record][25:0];
    endfunction

    function automatic logic [511:0] record_data(input int record);
        logic [511:0] data;
        for (int w = 0; w < 16; w++) begin
            data[32*w +: 32] = req_file[1 + RECORD_WORDS*record + 1 + w];
        end
        return data;
    endfunction

    function automatic logic [1:0] record_status(input int record);
        return req_file[1 + RECORD_WORDS*record + 17][1:0];
    endfunction

    function automatic logic [255:0] file_descriptor(input int entry);
        logic [255:0] desc;
        for (int w = 0; w < 8; w++) begin
            desc[32*w +: 32] = desc_file[9*entry + 1 + w];
        end
        return desc;
    endfunction

    // The descriptor that the entry holds once the file's commits are done.
    function automatic logic [255:0] file_final_descriptor(input int entry);
        logic [31:0] flags;
        logic [255:0] desc;
        flags = desc_file[9*entry];
        desc = file_descriptor(entry);
        if (flags[2]) begin
            desc[32*flags[6:4] +: 32] = desc[32*flags[6:4] +: 32] ^ {8'b0, flags[31:8]};
        end
        return desc;
    endfunction

    function automatic bit file_entry_valid(input int entry);
        logic [31:0] flags;
        flags = desc_file[9*entry];
        return flags[0] && (!flags[1] || flags[2]);
    endfunction

    function automatic void load_set(input string name);
        int error_total;
        logic [511:0] data;
        logic [1:0] status;
        logic [41:0] line;
        $readmemh({"tests/cases/", name, ".desc.hex"}, desc_file);
        $readmemh({"tests/cases/", name, ".req.hex"}, req_file);
        $readmemh({"tests/cases/", name, ".err.hex"}, err_file);
        request_total = int'(req_file[0]);
        error_total = int'(err_file[0]);
        if (request_total <= 0 || request_total > MAX_REQUESTS || error_total < 0 || error_total > MAX_ERROR_LINES) begin
            fatal($sformatf("case set %s unreadable: %0d requests, %0d error lines", name, request_total, error_total));
        end
        error_line.delete();
        for (int m = 0; m < error_total; m++) begin
            line = {err_file[2 + 2*m][9:0], err_file[1 + 2*m]};
            error_line[line] = 1'b1;
        end

        // The bench model must agree with the generator before it judges any line.
        for (int r = 0; r < request_total; r++) begin
            model_line(file_final_descriptor(int'(record_line(r)[25:20])), file_entry_valid(int'(record_line(r)[25:20])),
                       record_line(r)[19:0], data, status);
            if (data != record_data(r) || status != record_status(r)) begin
                fatal($sformatf("bench model and case file %s disagree at record %0d (line %07x)", name, r, record_line(r)));
            end
        end
        $display("case set %s: %0d requests, %0d error lines", name, request_total, error_total);
    endfunction

    // DESCRIPTOR TABLE AS EXPECTED
    logic [255:0] entry_desc [64];
    logic [63:0] entry_valid = '0;
    bit entry_from_file [64];
    logic [31:0] stage_model [8];
    bit stage_known = 1'b0;


    function automatic void expected_line(input logic [25:0] line, input int record,
                                          output logic [511:0] data, output logic [1:0] status);
        int entry;
        entry = int'(line[25:20]);
        if (record >= 0 && entry_from_file[entry]) begin
            data = record_data(record);
            status = record_status(record);
        end
        else begin
            model_line(entry_desc[entry], entry_valid[entry], line[19:0], data, status);
        end
    endfunction

    // FABRIC SIDE
    typedef struct {
        logic [25:0] line;
        int record;
    } request_t;

    typedef struct {
        logic [25:0] line;
        int record;
        logic [511:0] data;
        logic [1:0] status;
        int accept_edge;
        int returned_before;    // lines returned before its request handshake
    } flight_t;

    request_t send_queue [$];
    flight_t flight [256];
    bit id_busy [256];
    bit id_in_flight [256];
    int line_edge [256];
    int id_next = 0;
    int flight_count = 0;
    bit request_offered = 1'b0;
    request_t offered_request;
    logic [7:0] offered_id = '0;
    int last_accept_id = -1;

    int fab_req_percent = 100;
    int fab_rsp_percent = 100;
    int fab_rsp_period = 0;     // when set, fab_rsp_ready is high one edge in this many
    int fab_rsp_stall = 0;

    bit rsp_was_stalled = 1'b0;
    logic [7:0] stalled_id = '0;
    logic [511:0] stalled_data = '0;
    logic [1:0] stalled_status = '0;

    int lines_returned = 0;
    int lines_failed = 0;
    int fab_req_stalls = 0;
    int fab_rsp_stalls = 0;
    int lines_checked = 0;
    int return_edges [$];
    int passed_limit = 0;       // when set, the most lines that may leave between a request and its line
    int passed_most = 0;

    function automatic bit id_available();
        for (int i = 0; i < 256; i++) begin
            if (!id_busy[i]) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Ids go round, so an id comes back as late as possible.
    function automatic logic [7:0] allocate_id();
        int candidate;
        for (int i = 0; i < 256; i++) begin
            candidate = (id_next + i) % 256;
            if (!id_busy[candidate]) begin
                id_busy[candidate] = 1'b1;
                id_next = (candidate + 1) % 256;
                return 8'(candidate);
            end
        end
        return 8'h00;
    endfunction

    // Memory lines that the lines in flight read, with the number of lines that read each.
    // A fetch of any other memory line is an error.
    int needed_count [logic [41:0]];
    logic [41:0] flight_lines [256][$];

    function automatic void need_lines(input logic [7:0] id, input logic [25:0] line, input logic [1:0] status);
        logic [255:0] desc;
        logic [47:0] address;
        int entry;
        int per_line;
        bit found;
        longint unsigned total;
        longint unsigned first;
        flight_lines[id].delete();
        if (status != STATUS_OKAY && status != STATUS_MEMERR) return;
        entry = int'(line[25:20]);
        desc = entry_from_file[entry] ? file_final_descriptor(entry) : entry_desc[entry];
        per_line = 64 >> desc[50:48];
        total = element_total(desc);
        first = 64'(line[19:0]) * 64'(per_line);
        for (int j = 0; j < per_line; j++) begin
            if (first + 64'(j) < total) begin
                address = element_address(desc, first + 64'(j));
                found = 1'b0;
                foreach (flight_lines[id][i]) begin
                    if (flight_lines[id][i] == address[47:6]) found = 1'b1;
                end
                if (!found) begin
                    flight_lines[id].push_back(address[47:6]);
                    if (needed_count.exists(address[47:6])) needed_count[address[47:6]]++;
                    else needed_count[address[47:6]] = 1;
                end
            end
        end
    endfunction

    function automatic void release_lines(input logic [7:0] id);
        foreach (flight_lines[id][i]) begin
            if (needed_count.exists(flight_lines[id][i])) begin
                needed_count[flight_lines[id][i]]--;
                if (needed_count[flight_lines[id][i]] <= 0) needed_count.delete(flight_lines[id][i]);
            end
        end
        flight_lines[id].delete();
    endfunction

    function automatic void accept_request(input int edge_number);
        flight_t item;
        item.line = offered_request.line;
        item.record = offered_request.record;
        expected_line(item.line, item.record, item.data, item.status);
        item.accept_edge = edge_number;
        item.returned_before = lines_checked;
        flight[offered_id] = item;
        need_lines(offered_id, item.line, item.status);
        id_in_flight[offered_id] = 1'b1;
        line_edge[offered_id] = NO_EDGE;
        flight_count++;
        last_accept_id = int'(offered_id);
    endfunction

    function automatic void check_line(input int edge_number);
        flight_t item;
        int word;
        if (!id_in_flight[fab_rsp_id]) begin
            report_fail($sformatf("unexpected line: id %02x status %0d", fab_rsp_id, fab_rsp_status));
            return;
        end
        item = flight[fab_rsp_id];
        if (fab_rsp_status != item.status || fab_rsp_data != item.data) begin
            word = 0;
            for (int w = 15; w >= 0; w--) begin
                if (fab_rsp_data[32*w +: 32] != item.data[32*w +: 32]) word = w;
            end
            report_fail($sformatf("line %07x (aperture %0d line %0d, record %0d) id %02x: status %0d expected %0d, word %0d %08x expected %08x",
                                  item.line, item.line[25:20], item.line[19:0], item.record, fab_rsp_id, fab_rsp_status, item.status,
                                  word, fab_rsp_data[32*word +: 32], item.data[32*word +: 32]));
        end
        if (lines_checked - item.returned_before > passed_most) passed_most = lines_checked - item.returned_before;
        if (passed_limit > 0 && lines_checked - item.returned_before > passed_limit) begin
            report_fail($sformatf("line %07x id %02x left after %0d other lines, requested at edge %0d", item.line, fab_rsp_id,
                                  lines_checked - item.returned_before, item.accept_edge));
        end
        release_lines(fab_rsp_id);
        id_in_flight[fab_rsp_id] = 1'b0;
        id_busy[fab_rsp_id] = 1'b0;
        line_edge[fab_rsp_id] = edge_number;
        flight_count--;
        lines_checked++;
        return_edges.push_back(edge_number);
        if (edge_number >= count_from_edge) begin
            lines_returned++;
            if (item.status != STATUS_OKAY) lines_failed++;
        end
    endfunction

    function automatic void step_fabric(input int edge_number);
        // offered line held under back-pressure
        if (checks_on && rsp_was_stalled && !clk_reset_near(edge_number)) begin
            if (!fab_rsp_valid || fab_rsp_id != stalled_id || fab_rsp_status != stalled_status || fab_rsp_data != stalled_data) begin
                report_fail($sformatf("fab_rsp changed before it was taken (id %02x)", stalled_id));
            end
        end

        // request
        if (!request_offered && send_queue.size() > 0 && id_available() && chance(fab_req_percent)) begin
            offered_request = send_queue.pop_front();
            offered_id = allocate_id();
            request_offered = 1'b1;
        end
        fab_req_valid = request_offered;
        if (request_offered) begin
            fab_req_line = offered_request.line;
            fab_req_id = offered_id;
        end
        else if (junk_inputs) begin
            fab_req_line = 26'($urandom);
            fab_req_id = 8'($urandom);
        end
        if (request_offered && !fab_req_ready) fab_req_stalls++;
        if (request_offered && fab_req_ready) begin
            accept_request(edge_number);
            request_offered = 1'b0;
        end

        // response
        if (fab_rsp_stall > 0) begin
            fab_rsp_ready = 1'b0;
            fab_rsp_stall--;
        end
        else if (fab_rsp_period > 0) begin
            fab_rsp_ready = edge_number % fab_rsp_period == 0;
        end
        else begin
            fab_rsp_ready = chance(fab_rsp_percent);
        end
        if (fab_rsp_valid && fab_rsp_ready && checks_on) check_line(edge_number);
        rsp_was_stalled = fab_rsp_valid && !fab_rsp_ready;
        if (rsp_was_stalled) fab_rsp_stalls++;
        stalled_id = fab_rsp_id;
        stalled_data = fab_rsp_data;
        stalled_status = fab_rsp_status;
    endfunction

    // MEMORY SIDE
    localparam int RESPONSE = 0;
    localparam int REPEAT = 1;          // a second response on a tag already answered
    localparam int STRAY = 2;           // a response on a tag that is not outstanding

    localparam int READY_RANDOM = 0;
    localparam int READY_PATTERN = 1;   // low for one cycle every few cycles
    localparam int READY_LOW = 2;

    typedef struct {
        logic [5:0] tag;
        logic [41:0] line;
        int due;
        bit held;
        bit error;
        int kind;
        bit only_now;      // offered only if it is taken at once
    } response_t;

    response_t pending [$];
    response_t extra [$];
    response_t offered_response;
    bit response_offered = 1'b0;
    bit tag_outstanding [64];
    logic [41:0] tag_line [64];
    int outstanding_count = 0;
    int fetches_seen = 0;
    int last_fetch_edge = NO_EDGE;
    int last_response_edge = NO_EDGE;
    int response_edge [64];
    int fetch_edge [64];
    int shown_edge [64];        // last edge at which mem_req offered the tag
    bit stray_through_reset = 1'b0;

    int mem_req_mode = READY_RANDOM;
    int mem_req_percent = 100;
    int mem_pattern_count = 0;
    int latency_min = 40;
    int latency_max = 40;
    bit mem_hold = 1'b0;
    int repeat_percent = 0;

    int drops_expected = 0;
    int memerrs_expected = 0;
    int repeats_sent = 0;
    int strays_sent = 0;
    int stray_accept_edge = NO_EDGE;
    int repeat_accept_edge = NO_EDGE;
    int mem_req_stalls = 0;
    int mem_rsp_stalls = 0;

    bit fetch_was_stalled = 1'b0;
    logic [41:0] stalled_addr = '0;
    logic [5:0] stalled_tag = '0;

    function automatic void reset_memory_side();
        pending.delete();
        extra.delete();
        response_offered = 1'b0;
        for (int t = 0; t < 64; t++) begin
            tag_outstanding[t] = 1'b0;
        end
        outstanding_count = 0;
    endfunction

    function automatic void release_all();
        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].held) begin
                pending[i].held = 1'b0;
                pending[i].due = next_edge + $urandom_range(latency_max, latency_min);
            end
        end
    endfunction

    function automatic void release_tag(input logic [5:0] tag, input int due);
        for (int i = 0; i < pending.size(); i++) begin
            if (pending[i].tag == tag && pending[i].held) begin
                pending[i].held = 1'b0;
                pending[i].due = due;
            end
        end
    endfunction

    function automatic void schedule_extra(input logic [5:0] tag, input logic [41:0] line, input int due, input int kind, input bit only_now);
        response_t item;
        item.tag = tag;
        item.line = line;
        item.due = due;
        item.held = 1'b0;
        item.error = 1'b0;
        item.kind = kind;
        item.only_now = only_now;
        extra.push_back(item);
    endfunction

    function automatic void accept_fetch(input int edge_number);
        response_t item;
        if (tag_outstanding[mem_req_tag]) begin
            report_fail($sformatf("fetch with tag %0d issued again before its response (line %011x, then %011x)",
                                  mem_req_tag, tag_line[mem_req_tag], mem_req_addr));
        end
        if (!needed_count.exists(mem_req_addr)) begin
            report_fail($sformatf("fetch of memory line %011x, which no line in flight reads", mem_req_addr));
        end
        tag_outstanding[mem_req_tag] = 1'b1;
        tag_line[mem_req_tag] = mem_req_addr;
        fetch_edge[mem_req_tag] = edge_number;
        outstanding_count++;
        fetches_seen++;
        last_fetch_edge = edge_number;
        item.tag = mem_req_tag;
        item.line = mem_req_addr;
        item.due = edge_number + $urandom_range(latency_max, latency_min);
        item.held = mem_hold;
        item.error = error_line.exists(mem_req_addr);
        item.kind = RESPONSE;
        item.only_now = 1'b0;
        pending.push_back(item);
    endfunction

    function automatic void accept_response(input int edge_number);
        if (offered_response.kind == RESPONSE) begin
            tag_outstanding[offered_response.tag] = 1'b0;
            outstanding_count--;
            response_edge[offered_response.tag] = edge_number;
            last_response_edge = edge_number;
            if (offered_response.error && edge_number >= count_from_edge) memerrs_expected++;
            if (repeat_percent > 0 && chance(repeat_percent)) begin
                schedule_extra(offered_response.tag, offered_response.line, edge_number + $urandom_range(2, 1), REPEAT, 1'b1);
            end
        end
        else begin
            // A fetch taken at this same edge is not outstanding yet, so the response is dropped.
            if (tag_outstanding[offered_response.tag] && fetch_edge[offered_response.tag] < edge_number) begin
                report_fail($sformatf("tag %0d issued again before its runs could be placed", offered_response.tag));
                tag_outstanding[offered_response.tag] = 1'b0;
                outstanding_count--;
            end
            else if (edge_number >= count_from_edge) drops_expected++;
            if (offered_response.kind == REPEAT) repeats_sent++;
            else strays_sent++;
            if (offered_response.kind == STRAY) stray_accept_edge = edge_number;
            else repeat_accept_edge = edge_number;
        end
    endfunction

    function automatic void offer_response(input response_t item);
        offered_response = item;
        response_offered = 1'b1;
        mem_rsp_tag = item.tag;
        mem_rsp_error = item.error;
        if (item.kind == REPEAT) mem_rsp_data = ~memory_line(item.line);
        else if (item.kind == STRAY || item.error) mem_rsp_data = {16{$urandom}};
        else mem_rsp_data = memory_line(item.line);
    endfunction

    function automatic void step_memory(input int edge_number);
        int best;
        bit memory_in_reset;
        memory_in_reset = clk_reset_low(edge_number);

        // offered fetch held under back-pressure
        if (checks_on && fetch_was_stalled && !clk_reset_near(edge_number)) begin
            if (!mem_req_valid || mem_req_addr != stalled_addr || mem_req_tag != stalled_tag) begin
                report_fail($sformatf("mem_req changed before it was taken (tag %0d line %011x)", stalled_tag, stalled_addr));
            end
        end

        // fetches
        case (mem_req_mode)
            READY_PATTERN: begin
                if (mem_pattern_count == 0) begin
                    mem_req_ready = 1'b0;
                    mem_pattern_count = $urandom_range(4, 2);
                end
                else begin
                    mem_req_ready = 1'b1;
                    mem_pattern_count--;
                end
            end
            READY_LOW: mem_req_ready = 1'b0;
            default: mem_req_ready = chance(mem_req_percent);
        endcase
        if (mem_req_valid) shown_edge[mem_req_tag] = edge_number;
        if (mem_req_valid && mem_req_ready && checks_on && !memory_in_reset) accept_fetch(edge_number);
        fetch_was_stalled = mem_req_valid && !mem_req_ready;
        if (fetch_was_stalled && checks_on) mem_req_stalls++;
        stalled_addr = mem_req_addr;
        stalled_tag = mem_req_tag;

        // responses
        if (stray_through_reset && !response_offered) begin
            schedule_extra(6'($urandom), 42'($urandom), edge_number, STRAY, 1'b0);
            offer_response(extra.pop_back());
            stray_through_reset = 1'b0;
        end
        if (!response_offered && !memory_in_reset) begin
            // A repeat in traffic goes out only at its own edge and only if it is taken there,
            // since later the tag may already belong to a new fetch.
            for (int i = 0; i < extra.size(); i++) begin
                if (extra[i].due <= edge_number) begin
                    if (!extra[i].only_now || (extra[i].due == edge_number && mem_rsp_ready)) begin
                        offer_response(extra[i]);
                    end
                    extra.delete(i);
                    break;
                end
            end
        end
        if (!response_offered && !memory_in_reset) begin
            best = -1;
            for (int i = 0; i < pending.size(); i++) begin
                if (!pending[i].held && pending[i].due <= edge_number) begin
                    if (best < 0 || pending[i].due < pending[best].due) best = i;
                end
            end
            if (best >= 0) begin
                offer_response(pending[best]);
                pending.delete(best);
            end
        end
        mem_rsp_valid = response_offered;
        if (!response_offered && junk_inputs) begin
            mem_rsp_tag = 6'($urandom);
            mem_rsp_error = 1'($urandom);
            mem_rsp_data = {16{$urandom}};
        end
        if (response_offered && !mem_rsp_ready) mem_rsp_stalls++;
        if (response_offered && mem_rsp_ready) begin
            accept_response(edge_number);
            response_offered = 1'b0;
        end
    endfunction

    // AXI4-LITE MASTER
    typedef struct {
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0] strobes;
        int aw_delay;
        int w_delay;
        int stall;
        int op;
    } write_t;

    typedef struct {
        logic [11:0] address;
        int stall;
        int op;
    } read_t;

    write_t write_queue [$];
    read_t read_queue [$];
    write_t write_current;
    read_t read_current;
    bit write_active = 1'b0;
    bit read_active = 1'b0;
    bit aw_done = 1'b0;
    bit w_done = 1'b0;
    bit ar_done = 1'b0;
    int aw_wait = 0;
    int w_wait = 0;
    int b_stall = 0;
    int r_stall = 0;
    int aw_edge = NO_EDGE;
    int w_edge = NO_EDGE;

    int op_count = 0;
    bit op_finished [int];
    bit op_dropped [int];
    logic [1:0] op_resp [int];
    logic [31:0] op_data [int];
    int op_accept_edge [int];
    int op_response_edge [int];
    int op_lines_at_accept [int];
    int op_lines_at_response [int];
    int op_failed_at_accept [int];
    int op_failed_at_response [int];
    int op_drops_at_response [int];
    int op_memerrs_at_response [int];

    int axi_b_percent = 100;
    int axi_r_percent = 100;
    int axi_ignore_until = NO_EDGE;

    bit b_was_stalled = 1'b0;
    logic [1:0] stalled_bresp = '0;
    bit r_was_stalled = 1'b0;
    logic [1:0] stalled_rresp = '0;
    logic [31:0] stalled_rdata = '0;

    function automatic int new_op();
        int op;
        op = op_count;
        op_count++;
        op_finished[op] = 1'b0;
        op_dropped[op] = 1'b0;
        op_resp[op] = 2'b11;
        op_data[op] = '0;
        op_accept_edge[op] = NO_EDGE;
        op_response_edge[op] = NO_EDGE;
        return op;
    endfunction

    function automatic int queue_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                       input int aw_delay, input int w_delay, input int stall);
        write_t item;
        item.address = address;
        item.data = data;
        item.strobes = strobes;
        item.aw_delay = aw_delay;
        item.w_delay = w_delay;
        item.stall = stall;
        item.op = new_op();
        write_queue.push_back(item);
        return item.op;
    endfunction

    function automatic int queue_read(input logic [11:0] address, input int stall);
        read_t item;
        item.address = address;
        item.stall = stall;
        item.op = new_op();
        read_queue.push_back(item);
        return item.op;
    endfunction

    function automatic void drop_axi();
        if (write_active) op_dropped[write_current.op] = 1'b1;
        if (read_active) op_dropped[read_current.op] = 1'b1;
        foreach (write_queue[i]) op_dropped[write_queue[i].op] = 1'b1;
        foreach (read_queue[i]) op_dropped[read_queue[i].op] = 1'b1;
        write_queue.delete();
        read_queue.delete();
        write_active = 1'b0;
        read_active = 1'b0;
        b_was_stalled = 1'b0;
        r_was_stalled = 1'b0;
    endfunction

    function automatic void step_axi(input int edge_number);
        bit ignore;
        ignore = edge_number <= axi_ignore_until;

        // master reset with the slave
        if (axi_reset_low(edge_number)) begin
            drop_axi();
            cfg_awvalid = 1'b0;
            cfg_wvalid = 1'b0;
            cfg_arvalid = 1'b0;
            cfg_bready = 1'b1;
            cfg_rready = 1'b1;
            return;
        end

        // responses held under back-pressure
        if (checks_on && b_was_stalled && !ignore && !clk_reset_near(edge_number)) begin
            if (!cfg_bvalid || cfg_bresp != stalled_bresp) report_fail("cfg_b changed before it was taken");
        end
        if (checks_on && r_was_stalled && !ignore && !clk_reset_near(edge_number)) begin
            if (!cfg_rvalid || cfg_rresp != stalled_rresp || cfg_rdata != stalled_rdata) report_fail("cfg_r changed before it was taken");
        end

        // write channel
        if (!write_active && write_queue.size() > 0) begin
            write_current = write_queue.pop_front();
            write_active = 1'b1;
            aw_done = 1'b0;
            w_done = 1'b0;
            aw_wait = write_current.aw_delay;
            w_wait = write_current.w_delay;
            b_stall = write_current.stall;
        end
        cfg_awvalid = write_active && !aw_done && aw_wait == 0;
        cfg_wvalid = write_active && !w_done && w_wait == 0;
        if (write_active) begin
            cfg_awaddr = write_current.address[11:2];
            cfg_wdata = write_current.data;
            cfg_wstrb = write_current.strobes;
        end
        else if (junk_inputs) begin
            cfg_awaddr = 10'($urandom);
            cfg_wdata = $urandom;
            cfg_wstrb = 4'($urandom);
        end
        if (aw_wait > 0) aw_wait--;
        if (w_wait > 0) w_wait--;
        if (cfg_bvalid && b_stall > 0) begin
            cfg_bready = 1'b0;
            b_stall--;
        end
        else begin
            cfg_bready = chance(axi_b_percent);
        end
        if (cfg_bvalid && checks_on && !ignore) begin
            if (!write_active || !aw_done || !w_done) report_fail("write response without a write");
            else if (cfg_bresp != OKAY && cfg_bresp != SLVERR) report_fail($sformatf("bresp %b", cfg_bresp));
        end
        if (cfg_bvalid && cfg_bready && write_active && aw_done && w_done) begin
            op_resp[write_current.op] = cfg_bresp;
            op_response_edge[write_current.op] = edge_number;
            op_finished[write_current.op] = 1'b1;
            write_active = 1'b0;
        end
        if (cfg_awvalid && cfg_awready) begin
            aw_done = 1'b1;
            aw_edge = edge_number;
        end
        if (cfg_wvalid && cfg_wready) begin
            w_done = 1'b1;
            w_edge = edge_number;
        end
        if (write_active && aw_done && w_done && op_accept_edge[write_current.op] == NO_EDGE) begin
            op_accept_edge[write_current.op] = aw_edge > w_edge ? aw_edge : w_edge;
        end
        b_was_stalled = cfg_bvalid && !cfg_bready;
        stalled_bresp = cfg_bresp;

        // read channel
        if (!read_active && read_queue.size() > 0) begin
            read_current = read_queue.pop_front();
            read_active = 1'b1;
            ar_done = 1'b0;
            r_stall = read_current.stall;
        end
        cfg_arvalid = read_active && !ar_done;
        if (read_active) cfg_araddr = read_current.address[11:2];
        else if (junk_inputs) cfg_araddr = 10'($urandom);
        if (cfg_rvalid && r_stall > 0) begin
            cfg_rready = 1'b0;
            r_stall--;
        end
        else begin
            cfg_rready = chance(axi_r_percent);
        end
        if (cfg_rvalid && checks_on && !ignore) begin
            if (!read_active || !ar_done) report_fail("read response without a read");
            else if (cfg_rresp != OKAY && cfg_rresp != SLVERR) report_fail($sformatf("rresp %b", cfg_rresp));
        end
        if (cfg_rvalid && cfg_rready && read_active && ar_done) begin
            op_resp[read_current.op] = cfg_rresp;
            op_data[read_current.op] = cfg_rdata;
            op_response_edge[read_current.op] = edge_number;
            op_lines_at_response[read_current.op] = lines_returned;
            op_failed_at_response[read_current.op] = lines_failed;
            op_drops_at_response[read_current.op] = drops_expected;
            op_memerrs_at_response[read_current.op] = memerrs_expected;
            op_finished[read_current.op] = 1'b1;
            read_active = 1'b0;
        end
        if (cfg_arvalid && cfg_arready) begin
            ar_done = 1'b1;
            op_accept_edge[read_current.op] = edge_number;
            op_lines_at_accept[read_current.op] = lines_returned;
            op_failed_at_accept[read_current.op] = lines_failed;
        end
        r_was_stalled = cfg_rvalid && !cfg_rready;
        stalled_rresp = cfg_rresp;
        stalled_rdata = cfg_rdata;
    endfunction

    // RESET SCHEDULE AND PORT CHECKS
    function automatic bit clk_reset_low(input int edge_number);
        return rst_start != NO_EDGE && edge_number >= rst_start && edge_number < rst_start + rst_length;
    endfunction

    function automatic bit axi_reset_low(input int edge_number);
        return arst_start != NO_EDGE && edge_number >= arst_start && edge_number < arst_start + arst_length;
    endfunction

    // Edges around a clk-domain reset at which outputs may change without a handshake.
    function automatic bit clk_reset_near(input int edge_number);
        return rst_start != NO_EDGE && edge_number >= rst_start && edge_number <= rst_start + rst_length + 12;
    endfunction

    // The ports are low from the third edge after the reset is sampled low until the
    // synchronizer has passed the release. That takes the first two edges that sample it
    // high, so the ports are still low at the edge after them.
    function automatic bit clk_window(input int edge_number);
        return rst_start != NO_EDGE && edge_number >= rst_start + 4 && edge_number <= rst_start + rst_length + 2;
    endfunction

    // The aclk side sees the clk-domain reset up to one aclk cycle later.
    function automatic bit axi_clk_window(input int edge_number);
        return rst_start != NO_EDGE && edge_number >= rst_start + 6 && edge_number <= rst_start + rst_length + 2;
    endfunction

    function automatic int first_aclk_edge(input int edge_number);
        return edge_number % 2 == 1 ? edge_number : edge_number + 1;
    endfunction

    // The same rule in aclk edges.
    function automatic bit axi_window(input int edge_number);
        int low;
        int high;
        if (arst_start == NO_EDGE) return 1'b0;
        low = first_aclk_edge(arst_start) + 8;
        high = first_aclk_edge(arst_start + arst_length) + 4;
        return edge_number >= low && edge_number <= high;
    endfunction

    function automatic void apply_clk_reset(input int edge_number);
        reset_memory_side();
        send_queue.delete();
        for (int i = 0; i < 64; i++) begin
            entry_valid[i] = 1'b0;
            entry_from_file[i] = 1'b0;
        end
        for (int w = 0; w < 8; w++) begin
            stage_model[w] = '0;
        end
        stage_known = 1'b1;
        cancel_edge = edge_number + 4;
        count_from_edge = edge_number + 4;
    endfunction

    function automatic void cancel_flight();
        for (int i = 0; i < 256; i++) begin
            if (id_in_flight[i]) begin
                release_lines(8'(i));
                id_in_flight[i] = 1'b0;
                id_busy[i] = 1'b0;
            end
        end
        flight_count = 0;
        lines_returned = 0;
        lines_failed = 0;
        drops_expected = 0;
        memerrs_expected = 0;
    endfunction

    function automatic void check_reset_ports(input int edge_number);
        if (clk_window(edge_number)) begin
            if (fab_req_ready) report_fail("fab_req_ready high in clk-domain reset");
            if (mem_rsp_ready) report_fail("mem_rsp_ready high in clk-domain reset");
            if (mem_req_valid) report_fail("mem_req_valid high in clk-domain reset");
            if (fab_rsp_valid) report_fail("fab_rsp_valid high in clk-domain reset");
        end
        if (edge_number % 2 == 1 && axi_clk_window(edge_number)) begin
            if (cfg_awready || cfg_wready || cfg_arready) report_fail("AXI4-Lite ready high in clk-domain reset");
            if (cfg_bvalid && cfg_bresp != SLVERR) report_fail("OKAY write response in clk-domain reset");
            if (cfg_rvalid && cfg_rresp != SLVERR) report_fail("OKAY read response in clk-domain reset");
        end
        if (edge_number % 2 == 1 && axi_window(edge_number)) begin
            if (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid) report_fail("AXI4-Lite output high in aclk-domain reset");
            if (cfg_bresp != 2'b00 || cfg_rresp != 2'b00 || cfg_rdata != '0) begin
                report_fail($sformatf("AXI4-Lite response fields not low in aclk-domain reset: bresp %b rresp %b rdata %08x", cfg_bresp, cfg_rresp, cfg_rdata));
            end
        end
    endfunction

    // STEP
    // Inputs change at the falling edge of clk. The handshakes of the next rising edge
    // are known then, since every output comes from a flop.
    always @(negedge clk) begin
        next_edge = next_edge + 1;
        if (next_edge == rst_start) apply_clk_reset(next_edge);
        if (next_edge == cancel_edge) cancel_flight();
        rst_n = !clk_reset_low(next_edge);
        if (next_edge % 2 == 1) aresetn = !axi_reset_low(next_edge);
        if (checks_on) check_reset_ports(next_edge);
        step_fabric(next_edge);
        step_memory(next_edge);
        if (next_edge % 2 == 1) step_axi(next_edge);
        if (next_edge > edge_limit) fatal($sformatf("watchdog: run %s passed %0d cycles", test_name, edge_limit));
    end

    // SEQUENCE TASKS
    task automatic wait_edges(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_op(input int op);
        int limit;
        limit = next_edge + 3000;
        while (!op_finished[op] && !op_dropped[op]) begin
            if (next_edge > limit) fatal($sformatf("AXI4-Lite access %0d never answered", op));
            @(posedge clk);
        end
    endtask

    // One process runs every access of the sequence, so that the many call sites stay
    // small in the compiled model.
    bit access_pending = 1'b0;
    bit access_write = 1'b0;
    bit access_check = 1'b0;
    logic [11:0] access_address = '0;
    logic [31:0] access_data = '0;
    logic [3:0] access_strobes = '0;
    logic [1:0] access_expected = '0;
    logic [31:0] access_mask = '0;
    logic [31:0] access_result = '0;
    logic [1:0] access_response = '0;
    string access_what = "";

    initial begin
        int op;
        forever begin
            @(posedge clk);
            if (access_pending) begin
                op = access_write ? queue_write(access_address, access_data, access_strobes, 0, 0, 0) : queue_read(access_address, 0);
                wait_op(op);
                access_response = op_resp[op];
                access_result = op_data[op];
                if (access_check && access_write && access_response != access_expected) begin
                    report_fail($sformatf("%s: write %03x = %08x strobes %b answered %b, expected %b", access_what,
                                          access_address, access_data, access_strobes, access_response, access_expected));
                end
                if (access_check && !access_write && access_response != access_expected) begin
                    report_fail($sformatf("%s: read %03x answered %b, expected %b", access_what, access_address, access_response, access_expected));
                end
                else if (access_check && !access_write && (access_result & access_mask) != (access_data & access_mask)) begin
                    report_fail($sformatf("%s: read %03x = %08x, expected %08x", access_what, access_address,
                                          access_result & access_mask, access_data & access_mask));
                end
                if (access_write && access_address >= REG_STAGE && access_address < REG_COMMAND && access_response == OKAY) begin
                    for (int b = 0; b < 4; b++) begin
                        if (access_strobes[b]) stage_model[(access_address - REG_STAGE) / 4][8*b +: 8] = access_data[8*b +: 8];
                    end
                end
                access_pending = 1'b0;
            end
        end
    end

    task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                          input bit check, input logic [1:0] expected, input logic [31:0] mask, input string what);
        access_write = write;
        access_address = address;
        access_data = data;
        access_strobes = strobes;
        access_check = check;
        access_expected = expected;
        access_mask = mask;
        access_what = what;
        access_pending = 1'b1;
        while (access_pending) @(posedge clk);
    endtask

    task automatic cfg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
        access(1'b1, address, data, strobes, 1'b0, OKAY, '0, "");
        response = access_response;
    endtask

    task automatic cfg_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
        access(1'b0, address, '0, '0, 1'b0, OKAY, '0, "");
        data = access_result;
        response = access_response;
    endtask

    task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                input logic [1:0] expected, input string what);
        access(1'b1, address, data, strobes, 1'b1, expected, '0, what);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
        access(1'b0, address, expected, '0, 1'b1, OKAY, mask, what);
    endtask

    task automatic expect_read_error(input logic [11:0] address, input string what);
        access(1'b0, address, '0, '0, 1'b1, SLVERR, '0, what);
    endtask

    function automatic logic [31:0] command_word(input int op, input int entry);
        logic [31:0] word;
        word = '0;
        word[9:8] = 2'(op);
        word[5:0] = 6'(entry);
        return word;
    endfunction

    task automatic stage_descriptor(input logic [255:0] desc);
        for (int w = 0; w < descriptor_words; w++) begin
            if (!stage_known || stage_model[w] != desc[32*w +: 32]) begin
                expect_write(REG_STAGE + 12'(4*w), desc[32*w +: 32], 4'hF, OKAY, "stage");
            end
        end
        stage_known = 1'b1;
    endtask

    task automatic commit_entry(input int entry, input logic [1:0] expected, input string what);
        logic [255:0] desc;
        for (int w = 0; w < 8; w++) begin
            desc[32*w +: 32] = stage_model[w];
        end
        expect_write(REG_COMMAND, command_word(OP_COMMIT, entry), 4'hF, expected, what);
        if (expected == OKAY) begin
            entry_desc[entry] = desc;
            entry_valid[entry] = 1'b1;
            entry_from_file[entry] = 1'b0;
        end
    endtask

    task automatic commit_descriptor(input int entry, input logic [255:0] desc);
        stage_descriptor(desc);
        commit_entry(entry, commit_accepts(desc) ? OKAY : SLVERR, $sformatf("commit entry %0d", entry));
    endtask

    task automatic read_back(input int entry, output logic [255:0] desc);
        logic [1:0] response;
        expect_write(REG_COMMAND, command_word(OP_READ_BACK, entry), 4'hF, OKAY, "read back");
        for (int w = 0; w < descriptor_words; w++) begin
            cfg_read(REG_STAGE + 12'(4*w), desc[32*w +: 32], response);
            if (response != OKAY) report_fail($sformatf("stage %0d read answered %b", w, response));
            stage_model[w] = desc[32*w +: 32];
        end
        stage_known = 1'b1;
    endtask

    task automatic compare_valid_bits(input string what);
        expect_read(REG_VALID_LO, entry_valid[31:0], '1, {what, ": VALID_LO"});
        expect_read(REG_VALID_HI, entry_valid[63:32], '1, {what, ": VALID_HI"});
    endtask

    task automatic compare_counters(input string what);
        expect_read(REG_LINES, lines_returned, '1, {what, ": LINES"});
        expect_read(REG_ERRLINES, lines_failed, 32'hFFFF, {what, ": ERRLINES"});
        expect_read(REG_DROPS, drops_expected, 32'hFFFF, {what, ": DROPS"});
        expect_read(REG_MEMERRS, memerrs_expected, 32'hFFFF, {what, ": MEMERRS"});
    endtask

    // Commits every entry that the case file marks, rejected ones with a check that nothing changed.
    task automatic program_entries();
        logic [31:0] flags;
        logic [255:0] words;
        logic [255:0] previous;
        logic [255:0] later;
        for (int entry = 0; entry < 64; entry++) begin
            flags = desc_file[9*entry];
            words = file_descriptor(entry);
            if (!flags[0]) continue;
            if (flags[1]) begin
                read_back(entry, previous);
                stage_descriptor(words);
                commit_entry(entry, SLVERR, $sformatf("rejected commit of entry %0d", entry));
                read_back(entry, later);
                if (later != previous) report_fail($sformatf("entry %0d changed by a rejected commit", entry));
                compare_valid_bits($sformatf("after rejected commit of entry %0d", entry));
                if (flags[2]) begin
                    stage_descriptor(file_final_descriptor(entry));
                    commit_entry(entry, OKAY, $sformatf("second commit of entry %0d", entry));
                end
            end
            else begin
                stage_descriptor(words);
                commit_entry(entry, OKAY, $sformatf("commit of entry %0d", entry));
            end
            entry_from_file[entry] = 1'b1;
        end
        compare_valid_bits("after the case file's commits");
    endtask

    task automatic send_record(input int record);
        request_t item;
        item.line = record_line(record);
        item.record = record;
        send_queue.push_back(item);
    endtask

    task automatic send_line(input int entry, input int line);
        request_t item;
        item.line = {6'(entry), 20'(line)};
        item.record = -1;
        send_queue.push_back(item);
    endtask

    task automatic wait_quiet(input int limit, input string what);
        int stop;
        stop = next_edge + limit;
        while (send_queue.size() > 0 || request_offered || flight_count > 0 || extra.size() > 0 || response_offered) begin
            if (next_edge > stop) begin
                for (int i = 0; i < 256; i++) begin
                    if (id_in_flight[i]) begin
                        $display("  not answered: id %02x line %07x record %0d accepted at edge %0d", i, flight[i].line, flight[i].record, flight[i].accept_edge);
                    end
                end
                fatal($sformatf("%s: %0d lines not answered, %0d waiting, %0d fetches outstanding",
                                what, flight_count, send_queue.size(), outstanding_count));
            end
            @(posedge clk);
        end
    endtask

    task automatic compare_stage(input string what);
        for (int w = 0; w < descriptor_words; w++) begin
            expect_read(REG_STAGE + 12'(4*w), stage_model[w], w == 1 ? 32'h0007_FFFF : '1, $sformatf("%s: STAGE%0d", what, w));
        end
    endtask

    // Composite steps run in one process as well, for the same reason as the accesses.
    localparam int JOB_PROGRAM = 0;
    localparam int JOB_VALID = 1;
    localparam int JOB_COUNTERS = 2;
    localparam int JOB_STAGE = 3;
    localparam int JOB_DRAIN = 4;

    bit job_pending = 1'b0;
    int job_kind = 0;
    int job_limit = 0;
    string job_what = "";

    initial begin
        forever begin
            @(posedge clk);
            if (job_pending) begin
                case (job_kind)
                    JOB_PROGRAM: program_entries();
                    JOB_VALID: compare_valid_bits(job_what);
                    JOB_COUNTERS: compare_counters(job_what);
                    JOB_STAGE: compare_stage(job_what);
                    default: wait_quiet(job_limit, job_what);
                endcase
                job_pending = 1'b0;
            end
        end
    end

    task automatic run_job(input int kind, input int limit, input string what);
        job_kind = kind;
        job_limit = limit;
        job_what = what;
        job_pending = 1'b1;
        while (job_pending) @(posedge clk);
    endtask

    task automatic program_descriptors();
        run_job(JOB_PROGRAM, 0, "");
    endtask

    task automatic check_valid_bits(input string what);
        run_job(JOB_VALID, 0, what);
    endtask

    task automatic check_counters(input string what);
        run_job(JOB_COUNTERS, 0, what);
    endtask

    task automatic check_stage(input string what);
        run_job(JOB_STAGE, 0, what);
    endtask

    task automatic drain(input int limit, input string what);
        run_job(JOB_DRAIN, limit, what);
    endtask

    task automatic set_quiet_policies();
        fab_req_percent = 100;
        fab_rsp_percent = 100;
        mem_req_mode = READY_RANDOM;
        mem_req_percent = 100;
        latency_min = 20;
        latency_max = 20;
        mem_hold = 1'b0;
        repeat_percent = 0;
        axi_b_percent = 100;
        axi_r_percent = 100;
        junk_inputs = 1'b0;
    endtask

    task automatic set_random_policies();
        fab_req_percent = $urandom_range(80, 40);
        fab_rsp_percent = $urandom_range(80, 40);
        mem_req_mode = READY_RANDOM;
        mem_req_percent = $urandom_range(90, 50);
        latency_min = 1;
        latency_max = 80;
        axi_b_percent = 60;
        axi_r_percent = 60;
        junk_inputs = 1'b1;
    endtask

    // Reads a counter in the middle of traffic and checks it against the lines seen around the access.
    bit reader_on = 1'b0;

    task automatic counter_reader();
        int op;
        int choice;
        int value;
        logic [11:0] address;
        while (reader_on) begin
            wait_edges($urandom_range(150, 30));
            if (!reader_on) break;
            choice = $urandom_range(4, 0);
            address = choice == 0 ? REG_LINES : choice == 1 ? REG_ERRLINES : choice == 2 ? REG_STATUS : choice == 3 ? REG_DROPS : REG_MEMERRS;
            op = queue_read(address, $urandom_range(3, 0));
            wait_op(op);
            if (op_dropped[op]) continue;
            if (rst_start != NO_EDGE && op_response_edge[op] >= rst_start && op_accept_edge[op] <= rst_start + rst_length + 4) continue;
            value = int'(op_data[op]);
            if (op_resp[op] != OKAY) report_fail($sformatf("counter read %03x answered %b", address, op_resp[op]));
            else if (address == REG_LINES && (value < op_lines_at_accept[op] - 3 || value > op_lines_at_response[op])) begin
                report_fail($sformatf("LINES read %0d while %0d to %0d lines had left", value, op_lines_at_accept[op], op_lines_at_response[op]));
            end
            else if (address == REG_ERRLINES && (value < op_failed_at_accept[op] - 3 || value > op_failed_at_response[op])) begin
                report_fail($sformatf("ERRLINES read %0d while %0d to %0d error lines had left", value, op_failed_at_accept[op], op_failed_at_response[op]));
            end
            else if (address == REG_DROPS && value > op_drops_at_response[op]) begin
                report_fail($sformatf("DROPS read %0d with %0d dropped responses sent", value, op_drops_at_response[op]));
            end
            else if (address == REG_MEMERRS && value > op_memerrs_at_response[op]) begin
                report_fail($sformatf("MEMERRS read %0d with %0d error responses sent", value, op_memerrs_at_response[op]));
            end
        end
    endtask

    // Waits until the fetches of one request have all left: at least the memory lines
    // that it touches, and then a quiet spell.
    task automatic wait_fetches(input int first_fetch, input int lines, input string what);
        int stop;
        stop = next_edge + 400;
        while (fetches_seen - first_fetch < lines || next_edge - last_fetch_edge < 24) begin
            if (next_edge > stop) fatal($sformatf("%s: %0d of %0d fetches seen", what, fetches_seen - first_fetch, lines));
            @(posedge clk);
        end
    endtask

    task automatic wait_line(input int id, input int limit, input string what);
        int stop;
        stop = next_edge + limit;
        while (id_in_flight[id] || line_edge[id] == NO_EDGE) begin
            if (next_edge > stop) fatal($sformatf("%s: line id %02x not returned", what, id));
            @(posedge clk);
        end
    endtask

    task automatic wait_accepted(output int id);
        int stop;
        stop = next_edge + 400;
        while (send_queue.size() > 0 || request_offered) begin
            if (next_edge > stop) fatal("request not taken");
            @(posedge clk);
        end
        id = last_accept_id;
    endtask

    // WORKLOAD
    // Steady state runs from the 64th line returned to the 64th before the last.
    task automatic run_workload();
        int first;
        int last;
        real cycles;
        load_set("workload");
        program_descriptors();
        set_quiet_policies();
        latency_min = 40;
        latency_max = 40;
        return_edges.delete();
        for (int r = 0; r < request_total; r++) begin
            send_record(r);
        end
        drain(20 * request_total + 2000, "workload");
        first = 64;
        last = request_total - 64;
        if (last <= first) fatal("workload set too short for its window");
        cycles = real'(return_edges[last - 1] - return_edges[first - 1]) / real'(last - first);
        $display("FIGURE line_cycles %0.3f", cycles);
        if (cycles > 8.0) report_fail($sformatf("%0.3f cycles a line in steady state, over the 8 required", cycles));
        check_counters("workload");
    endtask

    // LATENCY
    // Each request is repeated until every one of its fetches has been answered last once,
    // the others first and placed, so the worst order of a line is always measured.
    task automatic run_latency();
        int id;
        int first_fetch;
        int worst;
        int line_worst;
        int cycles;
        int entry;
        int turn;
        int fetch_total;
        logic [25:0] line;
        response_t held [$];
        load_set("latency");
        program_descriptors();
        set_quiet_policies();
        mem_hold = 1'b1;
        worst = 0;
        for (int r = 0; r < request_total; r++) begin
            line = record_line(r);
            entry = int'(line[25:20]);
            turn = 0;
            fetch_total = 1;
            line_worst = 0;
            while (turn < fetch_total) begin
                first_fetch = fetches_seen;
                send_record(r);
                wait_accepted(id);
                if (record_status(r) != STATUS_OKAY) begin
                    wait_line(id, 400, "latency");
                    break;
                end
                wait_fetches(first_fetch, lines_touched(entry_desc[entry], line[19:0]), $sformatf("latency record %0d", r));
                held = pending;
                fetch_total = held.size();
                foreach (held[i]) begin
                    if (i != turn) release_tag(held[i].tag, next_edge + 1 + i);
                end
                wait_edges(fetch_total + 30);
                release_tag(held[turn].tag, next_edge + 1);
                wait_line(id, 400, "latency");
                cycles = line_edge[id] - last_response_edge;
                if (cycles > line_worst) line_worst = cycles;
                turn++;
            end
            $display("latency record %0d line %07x: %0d fetches, return at most %0d cycles", r, line, fetch_total, line_worst);
            if (line_worst > worst) worst = line_worst;
        end
        $display("FIGURE return_cycles %0d", worst);
        if (worst > 9) report_fail($sformatf("line return took %0d cycles, over the 9 required", worst));
    endtask

    // PATTERNS
    task automatic run_patterns();
        load_set("patterns");
        program_descriptors();
        set_quiet_policies();
        latency_min = 10;
        latency_max = 10;
        for (int r = 0; r < request_total; r++) begin
            send_record(r);
        end
        drain(40000, "patterns, first pass");
        latency_min = 1;
        latency_max = 60;
        fab_rsp_percent = 85;
        mem_req_percent = 85;
        for (int r = request_total - 1; r >= 0; r--) begin
            send_record(r);
        end
        drain(40000, "patterns, second pass");
        check_counters("patterns");
    endtask

    // RANDOM
    // Descriptor T: its line 0 is one memory line with runs of 24, 24 and 16 bytes, five beats in all.
    localparam int ENTRY_T = 62;
    localparam int ENTRY_W = 63;

    function automatic logic [255:0] descriptor_t();
        return descriptor(48'h0000_5000_0000, 3, 3, 8, 1, 1, 24, 8, 0, 0);
    endfunction

    // Every element in its own memory line, eight fetches a line.
    function automatic logic [255:0] descriptor_w();
        return descriptor(48'h0000_6000_0000, 3, 8, 1024, 1, 1, 4096, 64, 0, 0);
    endfunction

    task automatic run_random();
        int id;
        int first;
        int last;
        int stop;
        load_set("random");
        program_descriptors();

        // traffic with back-pressure everywhere
        set_random_policies();
        reader_on = 1'b1;
        fork
            counter_reader();
        join_none
        first = seed % 2 == 1 ? 0 : request_total / 2;
        last = seed % 2 == 1 ? request_total / 2 : request_total;
        for (int r = first; r < last; r++) begin
            while (send_queue.size() >= 4) @(posedge clk);
            send_record(r);
            if ($urandom_range(99, 0) < 2) begin
                fab_rsp_stall = $urandom_range(40, 5);
                set_random_policies();
            end
        end
        drain(60000, "random traffic");

        // fall of mem_req_ready every few cycles
        commit_descriptor(ENTRY_W, descriptor_w());
        commit_descriptor(ENTRY_T, descriptor_t());
        set_quiet_policies();
        mem_req_mode = READY_PATTERN;
        latency_min = 20;
        latency_max = 60;
        for (int i = 0; i < 48; i++) begin
            send_line(ENTRY_W, $urandom_range(1023, 0));
            if (i % 6 == 0) send_line(ENTRY_T, $urandom_range(2, 0));
        end
        drain(20000, "mem_req_ready falling every few cycles");

        // two reads of T line 0 while mem_req_ready is low for 20 cycles
        mem_req_mode = READY_LOW;
        send_line(ENTRY_T, 0);
        send_line(ENTRY_T, 0);
        wait_accepted(id);
        wait_edges(20);
        mem_req_mode = READY_RANDOM;
        drain(2000, "T line 0 behind a low mem_req_ready");

        // two reads of T line 0 while all 64 tags are in use
        mem_hold = 1'b1;
        for (int i = 0; i < 9; i++) begin
            send_line(ENTRY_W, 8 * i + 3);
        end
        stop = next_edge + 2000;
        while (outstanding_count < 64) begin
            if (next_edge > stop) fatal($sformatf("only %0d fetches outstanding with the responses held", outstanding_count));
            @(posedge clk);
        end
        send_line(ENTRY_T, 0);
        send_line(ENTRY_T, 0);
        wait_edges(40);
        if (outstanding_count != 64) report_fail($sformatf("%0d fetches outstanding with 64 tags", outstanding_count));
        mem_hold = 1'b0;
        latency_min = 1;
        latency_max = 80;
        release_all();
        drain(4000, "T line 0 with every tag in use");

        reader_on = 1'b0;
        set_quiet_policies();
        wait_edges(200);
        check_counters("random");
        expect_read(REG_STATUS, 0, 32'h1, "STATUS when idle");
    endtask

    // WIDE
    task automatic run_wide();
        load_set("wide");
        program_descriptors();
        set_quiet_policies();
        latency_min = 1;
        latency_max = 30;
        fab_rsp_percent = 90;
        mem_req_percent = 90;
        for (int r = 0; r < request_total; r++) begin
            send_record(r);
        end
        drain(30 * request_total + 2000, "wide");
        check_counters("wide");
    endtask

    // MERGES
    // Descriptor R has 1-byte elements in rows of LANES, so each lane group is one row.
    // Row pairs are contiguous and lie 2*LANES+1 bytes apart in one memory line, so each
    // pair is one run of one beat, started by one group and extended by the next.
    localparam int ENTRY_C4 = 57;
    localparam int ENTRY_SPLIT = 58;
    localparam int ENTRY_R4 = 59;
    localparam int ENTRY_R5 = 60;
    localparam int ENTRY_C = 61;

    function automatic logic [255:0] descriptor_r(input int lanes, input int pairs);
        return descriptor(48'h0000_5200_0000 + 48'(pairs) * 48'h1000, 0, lanes, 2, pairs, 1, 1, lanes, 2*lanes + 1, 0);
    endfunction

    // Every line is one aligned memory line.
    function automatic logic [255:0] descriptor_c(input int size_log2);
        return descriptor(48'h0000_5300_0000 + 48'(size_log2) * 48'h100_0040, size_log2, 64 >> size_log2, 4096, 1, 1,
                          1 << size_log2, 4096, 0, 0);
    endfunction

    // Lanes 0 to LANES-2 of each row share memory line A and the last lane reads line B,
    // so each row adds one run to each line and a fetch of either holds four rows.
    function automatic logic [255:0] descriptor_split(input int lanes);
        return descriptor(48'h0000_5400_0000, 0, lanes, 64 / lanes + 1, 1, 1, (64 + lanes - 2) / (lanes - 1), 1, 0, 0);
    endfunction

    task automatic count_line_fetches(input int entry, input int expected, input string what);
        int id;
        int first_fetch;
        drain(2000, what);
        wait_edges(20);
        first_fetch = fetches_seen;
        send_line(entry, 0);
        wait_accepted(id);
        wait_line(id, 2000, what);
        wait_edges(20);
        if (fetches_seen - first_fetch != expected) report_fail($sformatf("%s: %0d fetches, expected %0d", what, fetches_seen - first_fetch, expected));
        $display("%s: %0d fetches", what, fetches_seen - first_fetch);
    endtask

    task automatic run_merges();
        int lanes;
        int id;
        int stop;
        int filler_line;
        logic [31:0] data;
        logic [1:0] response;
        set_quiet_policies();
        cfg_read(REG_CONFIG, data, response);
        lanes = int'(data[7:0]);
        commit_descriptor(ENTRY_R4, descriptor_r(lanes, 4));
        commit_descriptor(ENTRY_R5, descriptor_r(lanes, 5));
        commit_descriptor(ENTRY_C, descriptor_c(3));
        commit_descriptor(ENTRY_C4, descriptor_c(2));
        commit_descriptor(ENTRY_W, descriptor_w());
        commit_descriptor(ENTRY_SPLIT, descriptor_split(lanes));

        // one line alone: four runs and four beats share one fetch, a fifth run takes another
        count_line_fetches(ENTRY_R4, 1, "four row pairs");
        count_line_fetches(ENTRY_R5, 2, "five row pairs");
        count_line_fetches(ENTRY_SPLIT, ((63 + lanes) / lanes + 3) / 4 + (64 / lanes + 3) / 4, "rows split over two memory lines");

        // The fillers hold the lowest entries, so the runs of R land in a different
        // entry each time, and the fourth run of each entry is extended.
        filler_line = 0;
        for (int mode = 0; mode < 2; mode++) begin
            for (int fillers = 0; fillers <= 10; fillers++) begin
                latency_min = 1;
                latency_max = 40;
                if (mode == 0) begin
                    mem_req_mode = READY_LOW;
                end
                else begin
                    mem_hold = 1'b1;
                    for (int i = 0; i < 8; i++) begin
                        send_line(ENTRY_W, filler_line % 1024);
                        filler_line++;
                    end
                    stop = next_edge + 2000;
                    while (outstanding_count < 64) begin
                        if (next_edge > stop) fatal($sformatf("only %0d fetches outstanding with the responses held", outstanding_count));
                        @(posedge clk);
                    end
                end
                for (int i = 0; i < fillers; i++) begin
                    send_line(ENTRY_C, filler_line);
                    filler_line++;
                end
                send_line(ENTRY_R4, 0);
                send_line(ENTRY_R4, 0);
                send_line(ENTRY_R5, 0);
                wait_accepted(id);
                wait_edges(80);
                mem_req_mode = READY_RANDOM;
                mem_req_percent = 100;
                if (mode == 1) begin
                    mem_hold = 1'b0;
                    release_all();
                end
                drain(4000, $sformatf("row pairs behind %0d fillers, %s", fillers, mode == 0 ? "mem_req_ready low" : "every tag in use"));
            end
        end

        // every slot in use, with the responses held until the slots have filled
        set_quiet_policies();
        mem_hold = 1'b1;
        for (int i = 0; i < 70; i++) begin
            send_line(i % 2 == 0 ? ENTRY_C : ENTRY_C4, filler_line);
            filler_line++;
        end
        stop = next_edge + 3000;
        while (outstanding_count < 64) begin
            if (next_edge > stop) fatal($sformatf("only %0d fetches outstanding with every slot in use", outstanding_count));
            @(posedge clk);
        end
        wait_edges(40);
        mem_hold = 1'b0;
        latency_min = 1;
        latency_max = 60;
        release_all();
        drain(4000, "every slot in use");

        wait_edges(40);
        check_counters("merges");
    endtask

    // ERRORS
    task automatic run_errors();
        int id;
        int first_fetch;
        int count;
        int delays [4] = '{1, 2, 4, 16};
        response_t held [$];
        load_set("errors");
        program_descriptors();

        // error set traffic, with some responses repeated one or two cycles later
        set_quiet_policies();
        latency_min = 1;
        latency_max = 40;
        fab_rsp_percent = 80;
        mem_req_percent = 80;
        repeat_percent = 15;
        for (int r = 0; r < request_total; r++) begin
            send_record(r);
        end
        drain(30000, "error set");
        repeat_percent = 0;
        if (repeats_sent == 0) report_fail("no response was repeated in traffic");
        wait_edges(40);
        check_counters("after the error set");

        // one line, each response of it repeated 1, 2, 4 and 16 cycles after it is taken
        set_quiet_policies();
        mem_hold = 1'b1;
        first_fetch = fetches_seen;
        send_line(0, 9);
        wait_accepted(id);
        wait_fetches(first_fetch, lines_touched(entry_desc[0], 9), "repeated responses");
        held = pending;
        count = 0;
        foreach (held[i]) begin
            release_tag(held[i].tag, next_edge + 1);
            while (tag_outstanding[held[i].tag]) @(posedge clk);
            if (count < 4) schedule_extra(held[i].tag, held[i].line, response_edge[held[i].tag] + delays[count], REPEAT, 1'b0);
            count++;
            wait_edges(24);
        end
        wait_line(id, 400, "repeated responses");
        drain(400, "repeated responses");

        // stray responses while no tag is outstanding
        wait_edges(40);
        for (int i = 0; i < 4; i++) begin
            schedule_extra(6'($urandom), 42'($urandom), next_edge + 2 + 3 * i, STRAY, 1'b0);
        end
        drain(400, "stray responses");
        wait_edges(40);
        mem_hold = 1'b0;
        send_line(0, 10);
        send_line(6, 1);
        drain(1000, "lines after stray responses");
        wait_edges(40);
        check_counters("after repeated and stray responses");
        if (drops_expected < 8) report_fail($sformatf("only %0d dropped responses sent", drops_expected));
        check_valid_bits("end of errors");
        expect_read(REG_STATUS, 0, 32'h1, "STATUS when idle");
    endtask

    // REGISTERS
    task automatic run_registers();
        logic [31:0] data;
        logic [1:0] response;
        logic [31:0] value;
        logic [255:0] desc_a;
        logic [255:0] desc_b;
        logic [255:0] back;
        logic [11:0] address;
        logic [47:0] element;
        logic [11:0] unmapped [6] = '{12'h00C, 12'h04C, 12'h050, 12'h100, 12'h7FC, 12'hFFC};
        logic [11:0] read_only [9] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_DROPS, REG_MEMERRS, REG_LINES, REG_ERRLINES, REG_VALID_LO, REG_VALID_HI};
        int id;
        int first_fetch;
        int write_op;
        int read_op;
        set_quiet_policies();
        for (int i = 0; i < 64; i++) begin
            entry_valid[i] = 1'b0;
            entry_from_file[i] = 1'b0;
        end
        error_line.delete();

        // identity and sizes
        expect_read(REG_ID, ID_VALUE, '1, "ID");
        cfg_read(REG_CONFIG, data, response);
        if (response != OKAY || data[31:8] != 24'h40_40_40 || data[7:0] < 3 || data[7:0] > 6) begin
            report_fail($sformatf("CONFIG read %08x answered %b", data, response));
        end
        $display("CONFIG reads LANES %0d", data[7:0]);
        expect_read(REG_STATUS, 0, 32'h1, "STATUS after reset");
        check_counters("after reset");
        check_valid_bits("after reset");
        check_stage("after reset");
        expect_read(REG_COMMAND, 0, '1, "COMMAND reads 0");

        // staging words and byte strobes
        for (int w = 0; w < descriptor_words; w++) begin
            expect_write(REG_STAGE + 12'(4*w), $urandom, 4'hF, OKAY, "stage word");
        end
        check_stage("full words");
        // The reserved bits of STAGE1 are left out of the compare.
        for (int s = 1; s < 16; s++) begin
            address = REG_STAGE + 12'(4 * (s % 8));
            expect_write(address, $urandom, 4'(s), OKAY, "stage strobes");
            expect_read(address, stage_model[s % 8], s % 8 == 1 ? 32'h0007_FFFF : '1, $sformatf("STAGE%0d strobes %b", s % 8, 4'(s)));
        end

        // channel order: AW first, W first, together, with B and R held back
        for (int order = 0; order < 3; order++) begin
            value = $urandom;
            write_op = queue_write(REG_STAGE + 12'(8 + 4*order), value, 4'hF, order == 1 ? 3 : 0, order == 0 ? 3 : 0, order == 2 ? 5 : 0);
            wait_op(write_op);
            if (op_resp[write_op] != OKAY) report_fail($sformatf("write with channel order %0d answered %b", order, op_resp[write_op]));
            stage_model[2 + order] = value;
            read_op = queue_read(REG_STAGE + 12'(8 + 4*order), 4);
            wait_op(read_op);
            if (op_resp[read_op] != OKAY || op_data[read_op] != value) begin
                report_fail($sformatf("channel order %0d: read %08x, expected %08x", order, op_data[read_op], value));
            end
        end

        // a write and a read offered together: the write goes first
        value = $urandom;
        write_op = queue_write(REG_STAGE + 12'h10, value, 4'hF, 0, 0, 0);
        read_op = queue_read(REG_STAGE + 12'h10, 0);
        wait_op(write_op);
        wait_op(read_op);
        stage_model[4] = value;
        if (op_data[read_op] != value) report_fail($sformatf("read beside a write returned %08x, expected %08x", op_data[read_op], value));

        // unmapped addresses and read-only registers
        foreach (unmapped[i]) begin
            expect_read_error(unmapped[i], "unmapped read");
            expect_write(unmapped[i], $urandom, 4'hF, SLVERR, "unmapped write");
        end
        check_stage("after unmapped writes");
        foreach (read_only[i]) begin
            expect_write(read_only[i], $urandom, 4'hF, SLVERR, "read-only write");
        end
        expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
        check_counters("after read-only writes");
        check_valid_bits("after read-only writes");

        // commit, read back, invalidate
        desc_a = descriptor(48'h0000_7000_0000, 2, 16, 4, 1, 1, 4, 256, 0, 0);
        desc_b = descriptor(48'h0000_7100_0040, 3, 8, 8, 1, 1, 8, 4096, 0, 0);
        commit_descriptor(5, desc_a);
        commit_descriptor(40, desc_b);
        commit_descriptor(63, desc_a);
        check_valid_bits("after commits");
        stage_descriptor(descriptor(48'h0000_0000_0040, 0, 3, 3, 3, 3, 1, 2, 3, 4));
        read_back(5, back);
        if (back != desc_a) report_fail("read back of entry 5 differs from its commit");
        read_back(40, back);
        if (back != desc_b) report_fail("read back of entry 40 differs from its commit");
        expect_write(REG_COMMAND, command_word(OP_INVALIDATE, 63), 4'hF, OKAY, "invalidate");
        entry_valid[63] = 1'b0;
        check_valid_bits("after invalidate");
        read_back(63, back);
        if (back != desc_a) report_fail("read back of an invalidated entry differs from its last commit");
        expect_write(REG_COMMAND, command_word(OP_RESERVED, 5), 4'hF, SLVERR, "reserved command");
        expect_write(REG_COMMAND, command_word(OP_INVALIDATE, 5), 4'h3, SLVERR, "command without all strobes");
        expect_write(REG_COMMAND, command_word(OP_COMMIT, 7), 4'hE, SLVERR, "commit without all strobes");
        check_valid_bits("after refused commands");
        check_stage("after refused commands");

        // rejected commits leave the entry as it was
        for (int fault = 0; fault < 12; fault++) begin
            desc_b = descriptor(48'h0000_7200_0000, 2, 4, 4, 2, 2, 4, 64, 1024, 4096);
            case (fault)
                0: desc_b[50:48] = 3'd4;
                1: desc_b[50:48] = 3'd7;
                2: desc_b[207:192] = 0;
                3: desc_b[223:208] = 0;
                4: desc_b[239:224] = 0;
                5: desc_b[255:240] = 0;
                6: desc_b[47:0] = 48'h0000_7200_0002;
                7: desc_b[95:64] = 32'hFFFF_FFFE;
                8: desc_b[127:96] = 66;
                9: desc_b[159:128] = 1025;
                10: desc_b[191:160] = 32'h8000_0001;
                default: begin
                    desc_b[50:48] = 3'd3;
                    desc_b[47:0] = 48'h0000_7200_0004;
                end
            endcase
            stage_descriptor(desc_b);
            commit_entry(5, SLVERR, $sformatf("rejected commit, fault %0d", fault));
            read_back(5, back);
            if (back != desc_a) report_fail($sformatf("entry 5 changed by rejected commit %0d", fault));
        end
        check_valid_bits("after rejected commits");

        // lookups after a commit see it, requests already looked up keep their copy
        expect_read(REG_STATUS, 0, 32'h1, "STATUS when idle");
        mem_hold = 1'b1;
        first_fetch = fetches_seen;
        send_line(5, 3);
        wait_accepted(id);
        wait_fetches(first_fetch, lines_touched(entry_desc[5], 3), "line held in memory");
        expect_read(REG_STATUS, 1, 32'h1, "STATUS with a line in flight");
        commit_descriptor(5, descriptor(48'h0000_7300_0000, 2, 16, 4, 1, 1, 4, 256, 0, 0));
        mem_hold = 1'b0;
        release_all();
        drain(2000, "line looked up before a commit");
        send_line(5, 3);
        send_line(5, 4);
        send_line(40, 7);
        send_line(63, 0);
        send_line(12, 0);
        send_line(5, 100);
        drain(2000, "lines after a commit");
        wait_edges(20);
        expect_read(REG_STATUS, 0, 32'h1, "STATUS when idle again");

        // a memory error and a stray response in the counters
        element = element_address(entry_desc[40], 64'd16);
        error_line[element[47:6]] = 1'b1;
        send_line(40, 2);
        send_line(40, 3);
        drain(2000, "memory error line");
        schedule_extra(6'd9, 42'h123, next_edge + 3, STRAY, 1'b0);
        drain(400, "stray response");
        wait_edges(20);
        check_counters("after counted events");
        foreach (read_only[i]) begin
            expect_write(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "read-only write");
        end
        check_counters("after writes to counters");
        check_valid_bits("end of registers");
    endtask

    // RESETS
    task automatic schedule_clk_reset(input int delay, input int length);
        rst_start = next_edge + delay;
        rst_length = length;
    endtask

    task automatic schedule_axi_reset(input int delay, input int length);
        arst_start = next_edge + delay;
        arst_length = length;
        axi_ignore_until = first_aclk_edge(arst_start) + 6;
    endtask

    task automatic wait_until_edge(input int edge_number);
        while (next_edge < edge_number) @(posedge clk);
    endtask

    task automatic reprogram();
        wait_edges(10);
        program_descriptors();
    endtask

    // Accesses held through a clk-domain reset are taken once the readies return.
    task automatic clk_reset_with_accesses(input int delay, input int length, input string what);
        int id;
        int read_op;
        int write_op;
        int release_edge;
        logic [31:0] value;
        schedule_clk_reset(delay, length);
        wait_until_edge(rst_start + 5);
        send_line(0, 0);
        stray_through_reset = 1'b1;
        wait_until_edge(rst_start + 7);
        value = $urandom;
        read_op = queue_read(REG_ID, 0);
        write_op = queue_write(REG_STAGE, value, 4'hF, 0, 0, 0);
        release_edge = rst_start + rst_length;
        wait_accepted(id);
        wait_op(read_op);
        wait_op(write_op);
        if (flight[id].status != STATUS_DESC) report_fail($sformatf("%s: request after reset not expected as DESC", what));
        if (flight[id].accept_edge > release_edge + 24) report_fail($sformatf("%s: request taken %0d edges after release", what, flight[id].accept_edge - release_edge));
        while (response_offered) @(posedge clk);
        if (stray_accept_edge < release_edge || stray_accept_edge > release_edge + 24) report_fail($sformatf("%s: response offered through reset taken at edge %0d", what, stray_accept_edge));
        if (op_accept_edge[read_op] > release_edge + 24) report_fail($sformatf("%s: read taken %0d edges after release", what, op_accept_edge[read_op] - release_edge));
        if (op_resp[read_op] != OKAY || op_data[read_op] != ID_VALUE) report_fail($sformatf("%s: first read after reset %08x %b", what, op_data[read_op], op_resp[read_op]));
        if (op_resp[write_op] != OKAY) report_fail($sformatf("%s: first write after reset answered %b", what, op_resp[write_op]));
        stage_model[0] = value;
        drain(1000, what);
        wait_edges(20);
        check_stage({what, ": staging after reset"});
        check_valid_bits({what, ": descriptors after reset"});
        check_counters({what, ": counters after reset"});
        expect_read(REG_STATUS, 0, 32'h1, {what, ": STATUS"});
    endtask

    task automatic traffic_start(input int count);
        for (int i = 0; i < count; i++) begin
            send_record($urandom_range(request_total - 1, 0));
        end
    endtask

    // Sweeps the start of a reset over every clk cycle of one access: a commit, a staging
    // write or a read of ID.
    localparam int SWEEP_COMMIT = 0;
    localparam int SWEEP_STAGE = 1;
    localparam int SWEEP_READ = 2;

    function automatic int sweep_op(input int kind, input logic [31:0] value);
        if (kind == SWEEP_COMMIT) return queue_write(REG_COMMAND, command_word(OP_COMMIT, 30), 4'hF, 0, 0, 0);
        if (kind == SWEEP_STAGE) return queue_write(REG_STAGE + 12'h8, value, 4'hF, 0, 0, 0);
        return queue_read(REG_ID, 0);
    endfunction

    task automatic sweep_access(input bit clk_domain, input int kind);
        int op;
        int length;
        int start;
        int release_edge;
        int interrupted;
        string reset_name;
        string access_name;
        string outcome;
        logic [255:0] desc;
        logic [255:0] back;
        logic [31:0] valid_word;
        logic [31:0] value;
        logic [31:0] word;
        logic [1:0] response;
        desc = descriptor(48'h0000_3300_0000, 3, 8, 64, 1, 1, 8, 512, 0, 0);
        stage_descriptor(desc);
        value = $urandom;
        op = sweep_op(kind, value);
        start = next_edge;
        wait_op(op);
        length = op_response_edge[op] - start + 2;
        if (kind == SWEEP_STAGE) stage_model[2] = value;
        if (kind == SWEEP_COMMIT) begin
            entry_desc[30] = desc;
            entry_valid[30] = 1'b1;
        end
        interrupted = 0;
        for (int offset = -2; offset <= length + 2; offset++) begin
            if (!clk_domain && kind == SWEEP_COMMIT) begin
                expect_write(REG_COMMAND, command_word(OP_INVALIDATE, 30), 4'hF, OKAY, "invalidate before sweep");
                entry_valid[30] = 1'b0;
            end
            stage_descriptor(desc);
            wait_edges(2 + $urandom_range(1, 0));
            value = $urandom;
            op = sweep_op(kind, value);
            if (clk_domain) schedule_clk_reset(offset + 3, 8);
            else schedule_axi_reset(offset + 3, 8);
            release_edge = clk_domain ? rst_start + rst_length : arst_start + arst_length;
            if (clk_domain) begin
                wait_op(op);
                if (op_resp[op] == SLVERR) interrupted++;
                if (op_accept_edge[op] < rst_start && op_response_edge[op] >= release_edge && op_resp[op] != SLVERR) begin
                    report_fail($sformatf("access %0d interrupted by rst_n at offset %0d answered %b", kind, offset, op_resp[op]));
                end
                if (kind == SWEEP_READ && op_resp[op] == OKAY && op_data[op] != ID_VALUE) begin
                    report_fail($sformatf("ID read beside rst_n at offset %0d returned %08x", offset, op_data[op]));
                end
                wait_until_edge(release_edge + 40);
                entry_valid = '0;

                // The write lasts only when it was taken after the reset.
                if (kind == SWEEP_STAGE) begin
                    stage_model[2] = op_resp[op] == OKAY && op_response_edge[op] >= release_edge ? value : '0;
                    expect_read(REG_STAGE + 12'h8, stage_model[2], '1, $sformatf("STAGE2 after rst_n at offset %0d", offset));
                end
            end
            else begin
                wait_until_edge(release_edge + 4);
                if (op_dropped[op]) interrupted++;
                if (!op_dropped[op] && !op_finished[op]) report_fail("access not dropped by aresetn");
                if (op_finished[op] && op_resp[op] != OKAY) report_fail($sformatf("access %0d before aresetn at offset %0d answered %b", kind, offset, op_resp[op]));
                if (kind == SWEEP_READ && op_finished[op] && op_data[op] != ID_VALUE) report_fail($sformatf("ID read before aresetn returned %08x", op_data[op]));
                wait_until_edge(release_edge + 40);
                if (kind == SWEEP_STAGE) begin
                    cfg_read(REG_STAGE + 12'h8, word, response);
                    if (response != OKAY || (word != value && (op_finished[op] || word != stage_model[2]))) begin
                        report_fail($sformatf("STAGE2 after aresetn at offset %0d reads %08x, wrote %08x over %08x", offset, word, value, stage_model[2]));
                    end
                    stage_model[2] = word;
                end
                cfg_read(REG_VALID_LO, valid_word, response);
                if (response != OKAY) report_fail($sformatf("first read after aresetn at offset %0d answered %b", offset, response));
                if (kind == SWEEP_COMMIT && op_finished[op] && !valid_word[30]) report_fail($sformatf("commit answered before aresetn at offset %0d left no valid bit", offset));
                if (kind == SWEEP_COMMIT && valid_word[30]) begin
                    read_back(30, back);
                    if (back != desc) report_fail($sformatf("entry 30 half written after aresetn at offset %0d", offset));
                    entry_valid[30] = 1'b1;
                    entry_desc[30] = desc;
                end
                if (valid_word != entry_valid[31:0]) report_fail($sformatf("VALID_LO %08x changed by aresetn", valid_word));
            end
            if (clk_domain && offset % 4 == 0) check_counters("after a reset in an access");
        end
        reset_name = clk_domain ? "rst_n" : "aresetn";
        outcome = clk_domain ? "answered SLVERR" : "dropped";
        access_name = kind == SWEEP_COMMIT ? "commit" : kind == SWEEP_STAGE ? "staging write" : "ID read";
        $display("%s swept over one %s of %0d edges: %0d of %0d accesses %s", reset_name, access_name, length - 2, interrupted, length + 5, outcome);
    endtask

    task automatic run_resets();
        int stop;
        int read_op;
        load_set("resets");
        program_descriptors();

        // rst_n alone in mid-traffic, with accesses in the first cycle after it
        set_random_policies();
        traffic_start(60);
        wait_edges(300);
        clk_reset_with_accesses(2, 8, "rst_n in traffic");
        reprogram();

        // aresetn alone in mid-traffic: lines still return, descriptors stay valid
        set_random_policies();
        traffic_start(60);
        wait_edges(200);
        schedule_axi_reset(2, 8);
        wait_until_edge(first_aclk_edge(arst_start + arst_length));
        read_op = queue_read(REG_ID, 0);
        wait_op(read_op);
        if (op_resp[read_op] != OKAY || op_data[read_op] != ID_VALUE) report_fail($sformatf("first read after aresetn: %08x %b", op_data[read_op], op_resp[read_op]));
        if (op_accept_edge[read_op] > arst_start + arst_length + 24) report_fail("first read after aresetn not taken within 24 edges");
        drain(20000, "traffic across aresetn");
        set_quiet_policies();
        wait_edges(40);
        check_valid_bits("after aresetn");
        check_counters("after aresetn");

        // both together from random traffic
        set_random_policies();
        traffic_start(60);
        reader_on = 1'b1;
        fork
            counter_reader();
        join_none
        wait_edges($urandom_range(400, 150));
        reader_on = 1'b0;
        schedule_clk_reset(3, 8);
        schedule_axi_reset(3, 8);
        wait_until_edge(rst_start + rst_length + 4);
        set_quiet_policies();
        drain(2000, "both resets");
        wait_edges(40);
        check_valid_bits("after both resets");
        check_counters("after both resets");
        check_stage("after both resets");
        send_line(1, 0);
        drain(1000, "line after both resets");
        reprogram();

        // rst_n alone, longer than its minimum, with the memory responses held
        mem_hold = 1'b1;
        traffic_start(20);
        stop = next_edge + 2000;
        while (outstanding_count < 16 && next_edge < stop) @(posedge clk);
        clk_reset_with_accesses(1, 8 + $urandom_range(16, 1), "rst_n with fetches outstanding");
        mem_hold = 1'b0;
        reprogram();

        // reset start swept over one access
        set_quiet_policies();
        for (int kind = SWEEP_COMMIT; kind <= SWEEP_READ; kind++) begin
            sweep_access(1'b1, kind);
        end
        reprogram();
        for (int kind = SWEEP_COMMIT; kind <= SWEEP_READ; kind++) begin
            sweep_access(1'b0, kind);
        end

        // traffic once more after the sweeps
        set_random_policies();
        traffic_start(40);
        drain(20000, "traffic after sweeps");
        set_quiet_policies();
        wait_edges(40);
        check_counters("end of resets");
        check_valid_bits("end of resets");
        expect_read(REG_STATUS, 0, 32'h1, "STATUS at the end");
    endtask

    // ORDERING
    localparam int ENTRY_ROWS = 1;
    localparam int ENTRY_SCATTER = 2;
    localparam int ENTRY_PATTERN = 3;
    localparam int ENTRY_INVALID = 9;

    task automatic reset_unit(input string what);
        drain(4000, what);
        set_quiet_policies();
        schedule_clk_reset(2, 8);
        wait_until_edge(rst_start + rst_length + 8);
    endtask

    // Every line of ENTRY_ROWS is one memory line and one fetch. Lines 0 to 65 fill the
    // 64 slots and the skid buffer while fab_rsp_ready is low. Then one line can leave
    // every seven edges, and DESC requests refill each slot that frees.
    task automatic complete_lines_in_turn();
        int start;
        int stop;
        int line;
        int returned;
        int waiting;
        int oldest;
        set_quiet_policies();
        commit_descriptor(ENTRY_ROWS, descriptor(48'h0000_0010_0000, 3, 64, 7500, 1, 1, 8, 512, 0, 0));
        latency_min = 10;
        latency_max = 10;
        fab_rsp_percent = 0;
        start = next_edge;
        for (int row_line = 0; row_line < 66; row_line++) begin
            send_line(ENTRY_ROWS, row_line);
        end
        wait_until_edge(start + 600);
        if (flight_count != 66 || send_queue.size() > 0 || request_offered || outstanding_count > 0) begin
            fatal($sformatf("complete lines: %0d lines taken, %0d waiting, %0d fetches outstanding after 600 edges",
                            flight_count, send_queue.size() + int'(request_offered), outstanding_count));
        end

        // rotating return
        // A request waits in the skid buffer while up to two lines leave, the second of them
        // freeing the slot that it takes. The rotating pick then serves each of the other 63
        // slots at most once before that slot comes round again, and the line is complete
        // long before then.
        passed_limit = 2 + 63;
        passed_most = 0;
        returned = lines_checked;
        fab_rsp_period = 7;
        line = 0;
        stop = next_edge + 2000;
        while (next_edge < stop) begin
            while (send_queue.size() < 2) begin
                send_line(ENTRY_INVALID, line);
                line++;
            end
            @(posedge clk);
        end
        send_queue.delete();
        waiting = 0;
        oldest = -1;
        for (int id = 0; id < 256; id++) begin
            if (id_in_flight[id] && lines_checked - flight[id].returned_before > passed_limit) begin
                waiting++;
                if (oldest < 0 || flight[id].accept_edge < flight[oldest].accept_edge) oldest = id;
            end
        end
        if (waiting > 0) begin
            report_fail($sformatf("%0d lines still waiting after more than %0d other lines left, the oldest line %07x id %02x requested at edge %0d after %0d",
                                  waiting, passed_limit, flight[oldest].line, oldest, flight[oldest].accept_edge,
                                  lines_checked - flight[oldest].returned_before));
        end
        passed_limit = 0;
        fab_rsp_period = 0;
        fab_rsp_percent = 100;
        drain(2000, "complete lines in turn");
        $display("complete lines in turn: %0d lines returned, at most %0d others between a request and its line",
                 lines_checked - returned, passed_most);
        check_counters("complete lines in turn");
    endtask

    // Every element of ENTRY_SCATTER lies in its own memory line, so lines 0 to 9 need 80
    // fetches and issue stops with all 64 tags in use.
    task automatic fill_tags(input string what);
        int stop;
        set_quiet_policies();
        commit_descriptor(ENTRY_SCATTER, descriptor(48'h0000_0100_0000, 3, 8000, 1, 1, 1, 192, 0, 0, 0));
        mem_hold = 1'b1;
        for (int line = 0; line < 10; line++) begin
            send_line(ENTRY_SCATTER, line);
        end
        stop = next_edge + 2000;
        while (outstanding_count < 64) begin
            if (next_edge > stop) fatal($sformatf("%s: only %0d fetches outstanding with the responses held", what, outstanding_count));
            @(posedge clk);
        end
        wait_edges(30);
        if (outstanding_count != 64) fatal($sformatf("%s: %0d fetches outstanding with 64 tags", what, outstanding_count));
    endtask

    task automatic release_held(input string what);
        mem_hold = 1'b0;
        latency_min = 20;
        latency_max = 20;
        release_all();
        drain(3000, what);
        wait_edges(20);
        check_counters(what);
    endtask

    // The response to tag 17 is taken while mem_req_ready is low, and the tag's next fetch
    // waits on mem_req when the repeat comes.
    task automatic repeat_behind_ready();
        int tag;
        int sent;
        int offered;
        string what;
        what = "repeat behind a low mem_req_ready";
        fill_tags(what);
        tag = 17;
        mem_req_mode = READY_LOW;
        wait_edges(2);
        release_tag(6'(tag), next_edge + 1);
        while (tag_outstanding[tag]) @(posedge clk);
        while (shown_edge[tag] <= response_edge[tag]) begin
            if (next_edge > response_edge[tag] + 200) fatal($sformatf("%s: no fetch with tag %0d offered", what, tag));
            @(posedge clk);
        end
        offered = shown_edge[tag];
        sent = repeats_sent;
        schedule_extra(6'(tag), tag_line[tag], next_edge + 2, REPEAT, 1'b0);
        while (repeats_sent == sent) @(posedge clk);
        wait_edges(12);
        mem_req_mode = READY_RANDOM;
        while (fetch_edge[tag] <= repeat_accept_edge) @(posedge clk);
        $display("%s: tag %0d answered at edge %0d, next fetch offered at %0d, repeat taken at %0d, next fetch taken at %0d",
                 what, tag, response_edge[tag], offered, repeat_accept_edge, fetch_edge[tag]);
        wait_edges(40);
        release_held(what);
    endtask

    // With mem_req_ready high, the next fetch of a freed tag is taken a fixed number of
    // edges after its response. One tag measures that delay, and the next two get a
    // repeat at the edge of that fetch and one edge before it.
    task automatic repeat_at_fetch();
        int tag;
        int due;
        int delay;
        int sent;
        int taken;
        string what;
        what = "repeat beside the next fetch";
        fill_tags(what);

        // delay from response to next fetch
        tag = 20;
        due = next_edge + 2;
        release_tag(6'(tag), due);
        while (fetch_edge[tag] <= due) begin
            if (next_edge > due + 200) fatal($sformatf("%s: tag %0d not fetched again", what, tag));
            @(posedge clk);
        end
        if (response_edge[tag] != due) fatal($sformatf("%s: response to tag %0d taken at edge %0d, offered at %0d", what, tag, response_edge[tag], due));
        delay = fetch_edge[tag] - due;

        // repeats at the fetch edge and one before
        for (int early = 0; early <= 1; early++) begin
            tag = 30 + 10 * early;
            due = next_edge + 2;
            sent = repeats_sent;
            release_tag(6'(tag), due);
            schedule_extra(6'(tag), tag_line[tag], due + delay - early, REPEAT, 1'b1);
            while (fetch_edge[tag] <= due) begin
                if (next_edge > due + 200) fatal($sformatf("%s: tag %0d not fetched again", what, tag));
                @(posedge clk);
            end
            taken = fetch_edge[tag];
            wait_edges(4);
            if (response_edge[tag] != due || taken != due + delay) begin
                report_fail($sformatf("%s: tag %0d answered at edge %0d and fetched again at %0d, expected %0d and %0d",
                                      what, tag, response_edge[tag], taken, due, due + delay));
            end
            if (repeats_sent != sent + 1 || repeat_accept_edge != due + delay - early) begin
                report_fail($sformatf("%s: repeat on tag %0d not taken at edge %0d", what, tag, due + delay - early));
            end
            $display("%s: tag %0d answered at edge %0d, repeat taken at %0d, next fetch taken at %0d",
                     what, tag, response_edge[tag], repeat_accept_edge, taken);
        end
        wait_edges(40);
        release_held(what);
    endtask

    // Scattered lines of 8, 4 and 1-byte elements take 8, 16 and 64 fetches each. The rate
    // is taken between the returns of lines 10 and 58 of 60, and 2% over the fetch count is
    // allowed for the ends of that window.
    task automatic scattered_lines();
        int sizes [3] = '{3, 2, 0};
        int strides [3] = '{192, 64, 65};
        int latencies [3] = '{1, 20, 48};
        int line;
        int target;
        real cycles;
        set_quiet_policies();
        line = 0;
        for (int pattern = 0; pattern < 3; pattern++) begin
            commit_descriptor(ENTRY_PATTERN + pattern, descriptor(48'h0000_0100_0000, sizes[pattern], 64, 12500, 1, 1,
                                                                   strides[pattern], 12288, 0, 0));
            target = 64 >> sizes[pattern];
            foreach (latencies[i]) begin
                latency_min = latencies[i];
                latency_max = latencies[i];
                return_edges.delete();
                for (int n = 0; n < 60; n++) begin
                    send_line(ENTRY_PATTERN + pattern, line);
                    line++;
                end
                drain(100 * 60 + 2000, $sformatf("scattered lines of %0d-byte elements", 1 << sizes[pattern]));
                cycles = real'(return_edges[57] - return_edges[9]) / 48.0;
                $display("scattered lines of %0d-byte elements, memory latency %0d: %0.3f cycles a line", 1 << sizes[pattern], latencies[i], cycles);
                if (cycles > real'(target) * 1.02) begin
                    report_fail($sformatf("scattered lines of %0d-byte elements, memory latency %0d: %0.3f cycles a line, over %0d",
                                          1 << sizes[pattern], latencies[i], cycles, target));
                end
            end
        end
        check_counters("scattered lines");
    endtask

    task automatic run_ordering();
        logic [31:0] data;
        logic [1:0] response;
        cfg_read(REG_CONFIG, data, response);
        $display("CONFIG reads LANES %0d", data[7:0]);
        complete_lines_in_turn();
        reset_unit("before a repeat behind a low mem_req_ready");
        repeat_behind_ready();
        reset_unit("before repeats beside the next fetch");
        repeat_at_fetch();
        reset_unit("before scattered lines");
        scattered_lines();
    endtask

    // MAIN
    initial begin
        for (int i = 0; i < 256; i++) begin
            id_busy[i] = 1'b0;
            id_in_flight[i] = 1'b0;
            line_edge[i] = NO_EDGE;
        end
        for (int t = 0; t < 64; t++) begin
            tag_outstanding[t] = 1'b0;
            tag_line[t] = '0;
            response_edge[t] = NO_EDGE;
            fetch_edge[t] = NO_EDGE;
            shown_edge[t] = NO_EDGE;
            entry_valid[t] = 1'b0;
            entry_from_file[t] = 1'b0;
            entry_desc[t] = '0;
        end
        for (int w = 0; w < 8; w++) begin
            stage_model[w] = '0;
        end
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        case (test_name)
            "workload": edge_limit = 20000;
            "latency": edge_limit = 20000;
            "resets": edge_limit = 40000;
            "random": edge_limit = 60000;
            "wide": edge_limit = 60000;
            default: edge_limit = 30000;
        endcase

        // power-up reset of both domains
        rst_start = 1;
        rst_length = 24;
        arst_start = 1;
        arst_length = 24;
        wait_until_edge(rst_start + rst_length + 8);
        rst_start = NO_EDGE;
        arst_start = NO_EDGE;
        stage_known = 1'b1;
        checks_on = 1'b1;

        case (test_name)
            "workload": run_workload();
            "latency": run_latency();
            "patterns": run_patterns();
            "random": run_random();
            "wide": run_wide();
            "merges": run_merges();
            "errors": run_errors();
            "registers": run_registers();
            "resets": run_resets();
            "ordering": run_ordering();
            default: fatal($sformatf("unknown test %s", test_name));
        endcase

        drain(2000, "end of run");
        $display("run %s seed %0d: %0d lines checked, %0d fetches, %0d repeated and %0d stray responses, %0d edges",
                 test_name, seed, lines_checked, fetches_seen, repeats_sent, strays_sent, next_edge);
        $display("stalled cycles: fab_req %0d, fab_rsp %0d, mem_req %0d, mem_rsp %0d", fab_req_stalls, fab_rsp_stalls, mem_req_stalls, mem_rsp_stalls);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d failures", failures);
        $finish;
    end

endmodule
