// TAP sequences of the test notes

  // The strings are those of *Veranda-LZD test notes*, section Worked TAP sequences, character for
  // character. One character is one rising edge of tck, b*N stands for N edges of b, spaces only
  // separate groups, and a dash in TDO marks an edge whose sample is not judged.
  localparam string NOTES_IDCODE_TMS = "11111 0 100 0*31 1 10";
  localparam string NOTES_IDCODE_TDI = "00000 0 000 0*32 00";
  localparam string NOTES_IDCODE_TDO = "----- - --- 1000 0000 0000 0101 1010 0011 0010 1000 --";

  localparam string NOTES_SCAN_TMS = "1100 0001 10 100 1 10 100 1 10";
  localparam string NOTES_SCAN_TDI = "0000 0001 00 000 1 00 000 1 00";
  localparam string NOTES_SCAN_TDO = "---- 1000 -- --- 0 -- --- 1 --";

  localparam string NOTES_BIST_TMS = "11111 0 1100 0001 10 100 1 10 0*200 1100 0001 10 100 0*111 1 10";
  localparam string NOTES_BIST_TDI = "00000 0 0000 1001 00 000 1 00 0*200 0000 0101 00 000 0*112 00";
  localparam string NOTES_BIST_TDO = "----- - ---- 1000 -- --- 0 -- -*200 ---- 1000 -- --- 0110 0*108 --";

  // Expand the notation to one character an edge
  function automatic string notes_expand(input string text, input string allowed, input string what);
    string edges;
    string group;
    int count;
    edges = "";
    group = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text.getc(i) != " ") begin
        group = {group, text.substr(i, i)};
      end else if (group.len() > 0) begin
        if (group.len() > 2 && group.getc(1) == "*") begin
          count = group.substr(2, group.len() - 1).atoi();
          if (count <= 0) fail($sformatf("bench: %s has a bad repeat %s", what, group));
          repeat (count) edges = {edges, group.substr(0, 0)};
        end else begin
          edges = {edges, group};
        end
        group = "";
      end
    end
    for (int i = 0; i < edges.len(); i++) begin
      bit known;
      known = 1'b0;
      for (int j = 0; j < allowed.len(); j++) if (edges.getc(i) == allowed.getc(j)) known = 1'b1;
      if (!known) begin
        fail($sformatf("bench: %s has %s at edge %0d", what, edges.substr(i, i), i + 1));
        break;
      end
    end
    return edges;
  endfunction

  // Count the edges that are not judged
  function automatic int notes_dashes(input string edges);
    int count;
    count = 0;
    for (int i = 0; i < edges.len(); i++) if (edges.getc(i) == "-") count++;
    return count;
  endfunction

  // Drive one sequence and judge every TDO sample that it gives
  // It goes in pieces of at most TAP_STEPS edges, and the pieces follow each other without a gap.
  task automatic notes_run(input string name, input string tms_text, input string tdi_text,
                           input string tdo_text, output string seen);
    string tms_edges;
    string tdi_edges;
    string tdo_edges;
    int first;
    int last;
    int wrong;
    int first_wrong;
    tms_edges = notes_expand(tms_text, "01", {name, " TMS"});
    tdi_edges = notes_expand(tdi_text, "01", {name, " TDI"});
    tdo_edges = notes_expand(tdo_text, "01-", {name, " TDO"});
    seen = "";
    if (tdi_edges.len() != tms_edges.len() || tdo_edges.len() != tms_edges.len()) begin
      fail($sformatf("bench: %s has %0d TMS, %0d TDI and %0d TDO edges", name, tms_edges.len(),
                     tdi_edges.len(), tdo_edges.len()));
      return;
    end

    // drive the edges
    first = 0;
    while (first < tms_edges.len()) begin
      last = first + TAP_STEPS < tms_edges.len() ? first + TAP_STEPS : tms_edges.len();
      for (int i = first; i < last; i++) tap_add(tms_edges.getc(i) == "1", tdi_edges.getc(i) == "1");
      tap_go();
      for (int i = 0; i < last - first; i++) begin
        seen = {seen, tap_result_tdo[i] === 1'b1 ? "1" : (tap_result_tdo[i] === 1'b0 ? "0" : "x")};
      end
      first = last;
    end

    // judge TDO
    wrong = 0;
    first_wrong = -1;
    for (int i = 0; i < tdo_edges.len(); i++) begin
      if (tdo_edges.getc(i) != "-" && seen.getc(i) != tdo_edges.getc(i)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = i;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: %0d TDO samples differ from the notes, the first at edge %0d (%s, expected %s)",
                     name, wrong, first_wrong + 1, seen.substr(first_wrong, first_wrong),
                     tdo_edges.substr(first_wrong, first_wrong)));
    end
    note($sformatf("%s: %0d edges, TDO as the notes give it at %0d of %0d judged samples", name,
                   tms_edges.len(), tdo_edges.len() - wrong - notes_dashes(tdo_edges),
                   tdo_edges.len() - notes_dashes(tdo_edges)));
  endtask

  // Read a field of TDO samples, least significant bit first
  function automatic logic [127:0] notes_field(input string seen, input int first, input int length);
    logic [127:0] value;
    value = '0;
    for (int i = 0; i < length; i++) value[i] = seen.getc(first + i) == "1";
    return value;
  endfunction

  task automatic test_tap_doc();
    string seen;
    logic [127:0] value;
    logic [111:0] status;
    start_up();

    // read IDCODE
    note("IDCODE sequence");
    notes_run("IDCODE", NOTES_IDCODE_TMS, NOTES_IDCODE_TDI, NOTES_IDCODE_TDO, seen);
    value = notes_field(notes_expand(NOTES_IDCODE_TDO, "01-", "IDCODE TDO"), 9, 32);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE: the notes give 0x%08h, the interface 0x%08h", value[31:0], IDCODE_VALUE));
    end
    value = notes_field(seen, 9, 32);
    note($sformatf("IDCODE read 0x%08h", value[31:0]));

    // enter scan through SCAN_CFG
    note("SCAN_CFG sequence");
    notes_run("SCAN_CFG", NOTES_SCAN_TMS, NOTES_SCAN_TDI, NOTES_SCAN_TDO, seen);
    test_mode_set = 1'b1;

    // With test_mode set, a core reset acts in the cycle that it starts, without the synchronizer.
    note("core reset pulse in test_mode");
    @(negedge core_clk);
    if (s_axis_tready !== 1'b1) fail("SCAN_CFG: s_axis_tready low before the core reset pulse");
    core_rst_n = 1'b0;
    #(core_period * 0.25);
    if (s_axis_tready !== 1'b0) begin
      fail("SCAN_CFG: s_axis_tready still high a quarter cycle into the core reset, so test_mode did not bypass the synchronizer");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(8);
    if (s_axis_tready !== 1'b1) fail("SCAN_CFG: s_axis_tready low after the core reset pulse");

    // start BIST and read its result
    note("BIST sequence");
    notes_run("BIST", NOTES_BIST_TMS, NOTES_BIST_TDI, NOTES_BIST_TDO, seen);
    test_mode_set = 1'b0;
    status = notes_field(seen, seen.len() - 114, 112);
    note($sformatf("TAP BIST_STATUS 0x%028h", status));
    apb_expect(REG_BIST_STATUS, 32'h16, '1, "BIST_STATUS over APB after the TAP start");
    for (int i = 0; i < 12; i++) begin
      apb_expect(REG_BIST_FAIL_ADDR + 12'(4 * i), 32'h0, '1, $sformatf("BIST_FAIL_ADDR %0d", i));
    end
    apb_expect(REG_STATUS, 32'h1, '1, "STATUS after BIST");
  endtask
