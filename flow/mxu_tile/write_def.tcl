# Database to DEF, for the checks and for OpenROAD sessions: DEF_INPUT DEF_OUTPUT
read_db $env(DEF_INPUT)
write_def $env(DEF_OUTPUT)
