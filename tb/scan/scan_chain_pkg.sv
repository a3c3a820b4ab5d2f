// Chain lengths from the layout's chain file
package scan_chain_pkg;

  // The header line of each chain reads "chain SCAN_IN SCAN_OUT FLOPS".
  function automatic int chain_length(string file, string port);
    int handle;
    string line;
    string scan_in;
    string scan_out;
    int flops;

    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "no chain file %s", file);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %s %s %d", scan_in, scan_out, flops) == 3 && scan_in == port) begin
        $fclose(handle);
        return flops;
      end
    end
    $fclose(handle);
    $fatal(1, "%s has no chain from %s", file, port);
    return 0;
  endfunction

endpackage
