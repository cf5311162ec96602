// Best-effort sprayer, stage C3 of the calendar pipeline.
// The links that an entry leaves idle are filled from the four best-effort classes. The cells on
// offer form a round-robin sequence over the classes that starts at the class after the last one
// served (one cell of every class that has one, then a second of every class that has two, and so
// on), and the idle links, visited from a pointer that moves on by one link per entry, take the
// sequence in order. The classes keep available counts like the scheduled queues in tfi_cal.
module tfi_spray #(
    parameter int N_FQ = 64
) (
    input  logic                          clk,
    input  logic                          rst_n,

    // C2 result
    input  logic                          entry_valid,
    input  logic [9:0]                    entry_tag,
    input  logic [3:0]                    sched_grant,
    input  logic [4*$clog2(N_FQ + 4)-1:0] sched_queue,

    // Available count changes
    input  logic                          enq_valid,
    input  logic [$clog2(N_FQ + 4) - 1:0] enq_queue,
    input  logic                          release_valid,
    input  logic [$clog2(N_FQ + 4) - 1:0] release_queue,

    // C3 result
    output logic                          grant_valid,
    output logic [3:0]                    grant_link,
    output logic [4*$clog2(N_FQ + 4)-1:0] grant_queue,
    output logic [9:0]                    grant_tag
);

    localparam int QW = $clog2(N_FQ + 4);
    localparam int CW = 6;

    logic [3:0][CW-1:0] class_count;
    logic [3:0][3:0]    class_more;
    logic [1:0]         class_pointer;
    logic [1:0]         link_pointer;
    logic [1:0]         class_pointer_next;

    logic [3:0]         idle;
    logic [3:0][2:0]    idle_rank;
    logic [2:0]         idle_total;

    logic [3:0][3:0]    offer;
    logic [3:0][2:0]    row_total;
    logic [3:0][2:0]    row_base;
    logic [3:0][3:0]    ahead;
    logic [3:0][3:0][3:0] offer_rank;
    logic [3:0][4:0]    row_count_is;
    logic [3:0][3:0]    wanted;
    logic [3:0][3:0][3:0] ahead_is;
    logic [3:0][3:0]    offer_used;
    logic [3:0]         row_used;
    logic [3:0][3:0]    last_in_row;
    logic [3:0]         pick_found;
    logic [3:0][1:0]    pick_class;

    logic [3:0]         spray_grant;
    logic [3:0][1:0]    spray_class;

    // Idle links in visiting order
    assign idle = {4{entry_valid}} & ~sched_grant;

    always_comb begin
        idle_total = 3'd0;
        for (int link = 0; link < 4; link++) begin
            idle_total   = idle_total + {2'd0, idle[link]};
            idle_rank[link] = 3'd0;
            for (int other = 0; other < 4; other++) begin
                if (idle[other] && (2'(other) - link_pointer) < (2'(link) - link_pointer)) begin
                    idle_rank[link] = idle_rank[link] + 3'd1;
                end
            end
        end
    end

    // Round-robin sequence of cells on offer
    // Row r holds the classes with more than r cells, in order from the class pointer. The order
    // inside a row comes from the pointer alone, so no count passes through a rotation.
    always_comb begin
        for (int row = 0; row < 4; row++) begin
            row_total[row] = 3'd0;
            for (int class_index = 0; class_index < 4; class_index++) begin
                offer[row][class_index] = class_more[class_index][row];
                row_total[row]          = row_total[row] + {2'd0, offer[row][class_index]};
            end
        end
    end

    always_comb begin
        for (int class_index = 0; class_index < 4; class_index++) begin
            for (int other = 0; other < 4; other++) begin
                ahead[class_index][other] = (2'(other) - class_pointer) < (2'(class_index) - class_pointer);
            end
        end
    end

    // Row bases saturate at 4, the most cells one entry can take
    function automatic logic [2:0] saturated_sum(input logic [2:0] first, input logic [2:0] second);
        logic [3:0] sum;
        sum = {1'b0, first} + {1'b0, second};
        return (sum >= 4'd4) ? 3'd4 : sum[2:0];
    endfunction

    assign row_base[0] = 3'd0;
    assign row_base[1] = saturated_sum(row_base[0], row_total[0]);
    assign row_base[2] = saturated_sum(row_base[1], row_total[1]);
    assign row_base[3] = saturated_sum(row_base[2], row_total[2]);

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                offer_rank[row][class_index] = {1'b0, row_base[row]};
                for (int other = 0; other < 4; other++) begin
                    offer_rank[row][class_index] = offer_rank[row][class_index]
                                                 + {3'd0, offer[row][other] & ahead[class_index][other]};
                end
            end
        end
    end

    // Offers taken
    // This is the loop from the class counts back to themselves, so it is kept in one-hot and
    // thermometer form: wanted[r][k] says that more than k idle links are still open when row r
    // is reached, and a class's offer in row r is taken when fewer offers than that are ahead of it.
    always_comb begin
        for (int row = 0; row < 4; row++) begin
            row_count_is[row] = 5'd0;
            row_count_is[row][row_total[row]] = 1'b1;
        end
    end

    always_comb begin
        for (int step = 0; step < 4; step++) begin
            wanted[0][step] = (idle_total > 3'(step));
        end
        for (int row = 1; row < 4; row++) begin
            for (int step = 0; step < 4; step++) begin
                wanted[row][step] = 1'b0;
                for (int total = 0; total + step < 4; total++) begin
                    wanted[row][step] = wanted[row][step] | (row_count_is[row-1][total] & wanted[row-1][step + total]);
                end
            end
        end
    end

    always_comb begin
        for (int row = 0; row < 4; row++) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                logic [1:0] in_front;
                in_front = 2'd0;
                for (int other = 0; other < 4; other++) begin
                    if (other != class_index) begin
                        in_front = in_front + {1'b0, offer[row][other] & ahead[class_index][other]};
                    end
                end
                ahead_is[row][class_index] = 4'd0;
                ahead_is[row][class_index][in_front] = 1'b1;
                offer_used[row][class_index] = offer[row][class_index] & |(ahead_is[row][class_index] & wanted[row]);
            end
        end
    end

    // Class pointer moves past the last class served
    always_comb begin
        for (int row = 0; row < 4; row++) begin
            row_used[row] = |offer_used[row];
            for (int class_index = 0; class_index < 4; class_index++) begin
                last_in_row[row][class_index] = offer_used[row][class_index];
                for (int other = 0; other < 4; other++) begin
                    if (other != class_index && offer_used[row][other] && !ahead[class_index][other]) begin
                        last_in_row[row][class_index] = 1'b0;
                    end
                end
            end
        end
    end

    always_comb begin
        class_pointer_next = class_pointer;
        for (int row = 0; row < 4; row++) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                if (last_in_row[row][class_index] && (row == 3 || !row_used[(row + 1) % 4])) begin
                    class_pointer_next = 2'(class_index) + 2'd1;
                end
            end
        end
    end

    always_comb begin
        pick_found = 4'd0;
        pick_class = '0;
        for (int row = 0; row < 4; row++) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                for (int rank = 0; rank < 4; rank++) begin
                    if (offer[row][class_index] && offer_rank[row][class_index] == 4'(rank)) begin
                        pick_found[rank] = 1'b1;
                        pick_class[rank] = pick_class[rank] | 2'(class_index);
                    end
                end
            end
        end
    end

    // Idle link k in visiting order takes pick k
    always_comb begin
        for (int link = 0; link < 4; link++) begin
            spray_grant[link] = idle[link] & pick_found[idle_rank[link][1:0]];
            spray_class[link] = pick_class[idle_rank[link][1:0]];
        end
    end

    // Class counts
    // A class gives one cell for each row in which its offer is used; the used rows are the
    // lowest ones, so the new count is a choice between five precomputed values. The bits
    // "count > r" that start the next cycle's offers are registered beside the count and chosen
    // the same way, which keeps the compare out of the loop.
    for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
        logic [1:0]    added;
        logic [CW-1:0] base;
        logic [7:0]    base_more;
        logic [CW-1:0] count_next;
        logic [3:0]    more_next;

        assign added = {1'b0, enq_valid && enq_queue == QW'(N_FQ + class_index)}
                     + {1'b0, release_valid && release_queue == QW'(N_FQ + class_index)};
        assign base  = class_count[class_index] + {4'd0, added};

        always_comb begin
            for (int limit = 0; limit < 8; limit++) begin
                base_more[limit] = (base > CW'(limit));
            end
        end

        always_comb begin
            if (offer_used[3][class_index]) begin
                count_next = base - CW'(4);
                more_next  = base_more[7:4];
            end else if (offer_used[2][class_index]) begin
                count_next = base - CW'(3);
                more_next  = base_more[6:3];
            end else if (offer_used[1][class_index]) begin
                count_next = base - CW'(2);
                more_next  = base_more[5:2];
            end else if (offer_used[0][class_index]) begin
                count_next = base - CW'(1);
                more_next  = base_more[4:1];
            end else begin
                count_next = base;
                more_next  = base_more[3:0];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                class_count[class_index] <= '0;
                class_more[class_index]  <= 4'd0;
            end else begin
                class_count[class_index] <= count_next;
                class_more[class_index]  <= more_next;
            end
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_pointer <= 2'd0;
            link_pointer  <= 2'd0;
        end else begin
            class_pointer <= class_pointer_next;
            if (entry_valid) begin
                link_pointer <= link_pointer + 2'd1;
            end
        end
    end

    // C3 result
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_link  <= 4'd0;
            grant_queue <= '0;
            grant_tag   <= 10'd0;
        end else begin
            grant_valid <= entry_valid;
            grant_link  <= sched_grant | spray_grant;
            for (int link = 0; link < 4; link++) begin
                if (sched_grant[link]) begin
                    grant_queue[QW*link +: QW] <= sched_queue[QW*link +: QW];
                end else begin
                    grant_queue[QW*link +: QW] <= QW'(N_FQ) + {{(QW-2){1'b0}}, spray_class[link]};
                end
            end
            grant_tag   <= entry_tag;
        end
    end

endmodule
