# the synchronizer output alone, as if test_mode had no bypass
s/^\( *assign rst_sync_n = \)test_mode ? rst_async_n : stage2;/\1stage2;/
