/^ *- gen_spare_core\\\[/s/+ FIXED ( [0-9]* [0-9]* )/+ FIXED ( 1080 1080 )/
