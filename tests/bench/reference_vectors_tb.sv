module reference_vectors_tb;

  import fp32_reference_pkg::*;
  import row_reference_pkg::*;

  initial begin
    string path;
    string operation;
    int handle;
    int found;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    entry_t pivot[$];
    entry_t target[$];
    entry_t result[$];
    logic [47:0] entry;
    int kind;
    string line;
    path = "vectors.txt";
    void'($value$plusargs("vectors=%s", path));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      found = $fscanf(handle, "%s %h %h %h", operation, a, b, c);
      if (found != 4) begin
        continue;
      end
      if (operation == "row") begin
        pivot = {};
        target = {};
        for (int i = 0; i < int'(a); i++) begin
          void'($fscanf(handle, "%h", entry));
          pivot.push_back(entry);
        end
        for (int i = 0; i < int'(b); i++) begin
          void'($fscanf(handle, "%h", entry));
          target.push_back(entry);
        end
        kind = row_reference::update_row(pivot, is_pivot_error(pivot[0][31:0]) ? 32'd0 : reciprocal(pivot[0][31:0]),
                                         target, result);
        line = $sformatf("row %0d %0d %0d %0d", a, b, kind, result.size());
        foreach (result[i]) begin
          line = {line, $sformatf(" %012h", result[i])};
        end
        $display("%s", line);
        continue;
      end
      case (operation)
        "mul": $display("mul %08h %08h %08h %08h", a, b, c, multiply(a, b));
        "fms": $display("fms %08h %08h %08h %08h", a, b, c, multiply_subtract(a, b, c));
        "rcp": $display("rcp %08h %08h %08h %08h", a, b, c, is_pivot_error(a) ? 32'hFFFF_FFFF : reciprocal(a));
        default: $display("unknown %s", operation);
      endcase
    end
    $fclose(handle);
    $display("done");
    $finish;
  end

endmodule
