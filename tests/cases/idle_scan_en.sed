/\$dumpfile(dump_file);/i\    scan_en = 1'b1;
/if (setup_ready !== 1'b1/,/left RUN/d
