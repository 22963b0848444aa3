#include "verilated.h"

extern "C" int unit_error_count() { return Verilated::threadContextp()->errorCount(); }
