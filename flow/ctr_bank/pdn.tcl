# Counter memories
set memory_master fakeregfile_128x64
source flow/partition_pdn.tcl
