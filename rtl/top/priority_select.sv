// Two-level lowest-request select

module priority_select #(
    parameter int WIDTH = 64,
    parameter int GROUP = 8
) (
    input  logic [WIDTH-1:0] request,
    output logic [WIDTH-1:0] select
);

    localparam int GROUPS = WIDTH / GROUP;

    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;

    // Pick the lowest group with a request, then the lowest request inside each group
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [GROUP-1:0] member;
        logic [GROUP-1:0] member_first;

        assign member           = request[GROUP*group +: GROUP];
        assign group_any[group] = member != '0;
        assign member_first     = member & (~member + GROUP'(1));
        assign select[GROUP*group +: GROUP] = {GROUP{group_first[group]}} & member_first;
    end

    assign group_first = group_any & (~group_any + GROUPS'(1));

endmodule
