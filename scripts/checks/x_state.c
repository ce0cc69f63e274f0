#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

/* WATCHED SIGNALS */
typedef struct {
  vpiHandle handle;
  char *name;
  int size;
  int words;
  PLI_UINT32 *mask;       /* bits that are state */
  PLI_UINT32 *known;      /* bits known at the last change */
  unsigned *lost;         /* changes from known to unknown, per bit */
} watch_t;

static watch_t *watches;
static int watch_count;
static int watch_capacity;
static int unresolved;
static int armed;
static int lost_reported;

#define LOST_SHOWN 12

static char *copy_string(const char *text) {
  char *copy = malloc(strlen(text) + 1);
  strcpy(copy, text);
  return copy;
}

static void fold(watch_t *watch, s_vpi_vecval *vector, int report) {
  for (int word = 0; word < watch->words; word++) {
    PLI_UINT32 known = ~vector[word].bval & watch->mask[word];
    PLI_UINT32 gone = watch->known[word] & ~known;
    if (armed && gone) {
      for (int bit = 0; bit < 32; bit++)
        if ((gone >> bit) & 1)
          watch->lost[word * 32 + bit]++;
      if (report && lost_reported < LOST_SHOWN) {
        s_vpi_time now;
        now.type = vpiSimTime;
        vpi_get_time(NULL, &now);
        vpi_printf("X_LOST %s bit %d at %.3f ns\n", watch->name,
                   word * 32 + __builtin_ctz(gone),
                   ((double)now.high * 4294967296.0 + now.low) / 1000.0);
        lost_reported++;
      }
    }
    watch->known[word] = known;
  }
}

static PLI_INT32 on_change(p_cb_data data) {
  watch_t *watch = &watches[(long)data->user_data];
  fold(watch, data->value->value.vector, 1);
  return 0;
}

static void add_watch(vpiHandle handle, const char *name, const char *mask_hex) {
  if (watch_count == watch_capacity) {
    watch_capacity = watch_capacity ? 2 * watch_capacity : 4096;
    watches = realloc(watches, watch_capacity * sizeof(watch_t));
  }
  watch_t *watch = &watches[watch_count];
  watch->handle = handle;
  watch->name = copy_string(name);
  watch->size = vpi_get(vpiSize, handle);
  watch->words = (watch->size + 31) / 32;
  watch->mask = calloc(watch->words, sizeof(PLI_UINT32));
  watch->known = calloc(watch->words, sizeof(PLI_UINT32));
  watch->lost = calloc(watch->words * 32, sizeof(unsigned));

  /* The mask is hexadecimal with the least significant digit last; none means every bit. */
  for (int bit = 0; bit < watch->size; bit++) {
    int set = 1;
    if (mask_hex && *mask_hex) {
      int length = strlen(mask_hex);
      int digit_index = length - 1 - bit / 4;
      set = 0;
      if (digit_index >= 0) {
        char digit = mask_hex[digit_index];
        int value = (digit <= '9') ? digit - '0' : (digit | 0x20) - 'a' + 10;
        set = (value >> (bit % 4)) & 1;
      }
    }
    if (set)
      watch->mask[bit / 32] |= 1u << (bit % 32);
  }

  s_vpi_value value;
  value.format = vpiVectorVal;
  vpi_get_value(handle, &value);
  fold(watch, value.value.vector, 0);

  static s_vpi_time no_time = {vpiSuppressTime, 0, 0, 0};
  static s_vpi_value vector_format = {vpiVectorVal, {0}};
  s_cb_data callback;
  memset(&callback, 0, sizeof(callback));
  callback.reason = cbValueChange;
  callback.cb_rtn = on_change;
  callback.obj = handle;
  callback.time = &no_time;
  callback.value = &vector_format;
  callback.user_data = (PLI_BYTE8 *)(long)watch_count;
  vpi_register_cb(&callback);
  watch_count++;
}

static char *string_argument(vpiHandle arguments) {
  vpiHandle argument = vpi_scan(arguments);
  if (!argument)
    return NULL;
  s_vpi_value value;
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  return copy_string(value.value.str);
}

/* $x_watch_signals("file"): one hierarchical name per line, an optional state mask after it */
static PLI_INT32 watch_signals(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  char *path = string_argument(arguments);
  if (arguments)
    vpi_free_object(arguments);
  FILE *file = path ? fopen(path, "r") : NULL;
  if (!file) {
    vpi_printf("X_ERROR cannot read the signal list %s\n", path ? path : "(none)");
    unresolved++;
    return 0;
  }
  char line[4096];
  int before = watch_count;
  while (fgets(line, sizeof(line), file)) {
    char name[4096];
    char mask[4096];
    mask[0] = 0;
    if (sscanf(line, "%4095s %4095s", name, mask) < 1 || name[0] == '#')
      continue;
    vpiHandle handle = vpi_handle_by_name(name, NULL);
    if (!handle) {
      if (unresolved < 5)
        vpi_printf("X_ERROR no signal %s\n", name);
      unresolved++;
      continue;
    }
    add_watch(handle, name, mask);
  }
  fclose(file);
  vpi_printf("X_INFO watching %d signals from %s\n", watch_count - before, path);
  free(path);
  (void)unused;
  return 0;
}

/* FLOP CELLS */
static int is_flop_cell(const char *definition) {
  return !strncmp(definition, "DFF", 3) || !strncmp(definition, "SDF", 3);
}

/* A flat netlist keeps an instance's cells beside each other as escaped names
   NAME/CELL, so a scope also covers them. */
static int excluded(const char *name, char **exclusions, int exclusion_count) {
  char plain[4096];
  int used = 0;
  for (const char *from = name; *from && used < (int)sizeof(plain) - 1; from++)
    if (*from != '\\')
      plain[used++] = *from;
  plain[used] = 0;
  for (int index = 0; index < exclusion_count; index++) {
    int length = strlen(exclusions[index]);
    if (!strncmp(plain, exclusions[index], length)
        && (plain[length] == 0 || plain[length] == '.' || plain[length] == '/'))
      return 1;
  }
  return 0;
}

static void for_each_part(const char *scope_name, void (*action)(vpiHandle)) {
  vpiHandle scope = vpi_handle_by_name(scope_name, NULL);
  if (scope) {
    action(scope);
    return;
  }
  const char *dot = strrchr(scope_name, '.');
  char *parent_name = copy_string(scope_name);
  if (dot)
    parent_name[dot - scope_name] = 0;
  vpiHandle parent = dot ? vpi_handle_by_name(parent_name, NULL) : NULL;
  free(parent_name);
  int length = dot ? strlen(dot + 1) : 0;
  int count = 0;
  vpiHandle children = parent ? vpi_iterate(vpiModule, parent) : NULL;
  vpiHandle child;
  while (children && (child = vpi_scan(children))) {
    const char *name = vpi_get_str(vpiName, child);
    if (*name == '\\')
      name++;
    if (!strncmp(name, dot + 1, length) && name[length] == '/') {
      action(child);
      count++;
    }
  }
  if (!count) {
    vpi_printf("X_ERROR no scope %s\n", scope_name);
    unresolved++;
  }
}

static void find_cells(vpiHandle scope, char **exclusions, int exclusion_count) {
  vpiHandle children = vpi_iterate(vpiModule, scope);
  if (!children)
    return;
  vpiHandle child;
  while ((child = vpi_scan(children))) {
    /* vpi_get_str returns a buffer that the next call overwrites. */
    char *name = copy_string(vpi_get_str(vpiFullName, child));
    if (!excluded(name, exclusions, exclusion_count)) {
      if (is_flop_cell(vpi_get_str(vpiDefName, child))) {
        vpiHandle output = vpi_handle_by_name("QN", child);
        if (!output)
          output = vpi_handle_by_name("Q", child);
        if (output)
          add_watch(output, name, NULL);
        else
          unresolved++;
      } else {
        find_cells(child, exclusions, exclusion_count);
      }
    }
    free(name);
  }
}

/* $x_watch_cells("scope", "excluded scopes"): the outputs of every flop cell under a scope */
static PLI_INT32 watch_cells(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  char *scope_name = string_argument(arguments);
  char *exclusion_text = string_argument(arguments);
  if (arguments && exclusion_text)
    vpi_free_object(arguments);
  char *exclusions[64];
  int exclusion_count = 0;
  for (char *token = strtok(exclusion_text ? exclusion_text : "", " "); token && exclusion_count < 64;
       token = strtok(NULL, " "))
    exclusions[exclusion_count++] = token;
  vpiHandle scope = scope_name ? vpi_handle_by_name(scope_name, NULL) : NULL;
  if (!scope) {
    vpi_printf("X_ERROR no scope %s\n", scope_name ? scope_name : "(none)");
    unresolved++;
    return 0;
  }
  int before = watch_count;
  find_cells(scope, exclusions, exclusion_count);
  vpi_printf("X_INFO watching %d flop cells under %s\n", watch_count - before, scope_name);
  (void)unused;
  return 0;
}

/* SCRAMBLING */
static long scrambled;

static void set_unknown(vpiHandle handle) {
  int size = vpi_get(vpiSize, handle);
  if (size <= 0)
    return;
  int words = (size + 31) / 32;
  s_vpi_vecval *vector = calloc(words, sizeof(s_vpi_vecval));
  s_vpi_value value;
  const char *name = vpi_get_str(vpiName, handle);

  /* A cell's timing-check notifier is toggled instead, which sets its flop's output to X. */
  if (name && !strcmp(name, "notifier")) {
    value.format = vpiScalarVal;
    vpi_get_value(handle, &value);
    value.value.scalar = (value.value.scalar == vpi0) ? vpi1 : vpi0;
    vpi_put_value(handle, &value, NULL, vpiNoDelay);
    free(vector);
    scrambled++;
    return;
  }

  for (int word = 0; word < words; word++) {
    vector[word].aval = 0xffffffffu;
    vector[word].bval = 0xffffffffu;
  }
  value.format = vpiVectorVal;
  value.value.vector = vector;
  vpi_put_value(handle, &value, NULL, vpiNoDelay);
  free(vector);
  scrambled++;
}

static void scramble_scope(vpiHandle scope) {
  vpiHandle items = vpi_iterate(vpiReg, scope);
  vpiHandle item;
  while (items && (item = vpi_scan(items)))
    set_unknown(item);

  vpiHandle arrays = vpi_iterate(vpiMemory, scope);
  vpiHandle array;
  while (arrays && (array = vpi_scan(arrays))) {
    vpiHandle words = vpi_iterate(vpiMemoryWord, array);
    vpiHandle word;
    while (words && (word = vpi_scan(words)))
      set_unknown(word);
  }

  vpiHandle children = vpi_iterate(vpiInternalScope, scope);
  vpiHandle child;
  while (children && (child = vpi_scan(children)))
    scramble_scope(child);
}

/* $x_scramble("scope"): every variable, memory word and flop cell under a scope becomes X */
static PLI_INT32 scramble(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  char *scope_name;
  while (arguments && (scope_name = string_argument(arguments))) {
    scrambled = 0;
    for_each_part(scope_name, scramble_scope);
    vpi_printf("X_INFO %ld variables of %s set to X\n", scrambled, scope_name);
    free(scope_name);
  }
  (void)unused;
  return 0;
}

/* FORCING */
static void force_outputs(vpiHandle scope, int force) {
  vpiHandle ports = vpi_iterate(vpiPort, scope);
  vpiHandle port;
  int count = 0;
  while (ports && (port = vpi_scan(ports))) {
    if (vpi_get(vpiDirection, port) != vpiOutput)
      continue;
    vpiHandle inside = vpi_handle_by_name(vpi_get_str(vpiName, port), scope);
    if (!inside)
      continue;
    int size = vpi_get(vpiSize, inside);
    int words = (size + 31) / 32;
    s_vpi_vecval *vector = calloc(words, sizeof(s_vpi_vecval));
    for (int word = 0; word < words; word++) {
      vector[word].aval = 0xffffffffu;
      vector[word].bval = 0xffffffffu;
    }
    s_vpi_value value;
    value.format = vpiVectorVal;
    value.value.vector = vector;
    vpi_put_value(inside, &value, NULL, force ? vpiForceFlag : vpiReleaseFlag);
    free(vector);
    count++;
  }
  if (!count) {
    vpi_printf("X_ERROR no output ports on %s\n", vpi_get_str(vpiFullName, scope));
    unresolved++;
  }
}

/* $x_force_outputs("scope", ...) and $x_release_outputs("scope", ...): every output port of
   each instance held at X, or let go */
static void force_scope(vpiHandle scope) { force_outputs(scope, 1); }
static void release_scope(vpiHandle scope) { force_outputs(scope, 0); }

static PLI_INT32 force_or_release(int force) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  char *scope_name;
  while (arguments && (scope_name = string_argument(arguments))) {
    for_each_part(scope_name, force ? force_scope : release_scope);
    free(scope_name);
  }
  return 0;
}

static PLI_INT32 force_task(PLI_BYTE8 *unused) { (void)unused; return force_or_release(1); }
static PLI_INT32 release_task(PLI_BYTE8 *unused) { (void)unused; return force_or_release(0); }

/* RESULTS */
static PLI_INT32 arm(PLI_BYTE8 *unused) {
  armed = 1;
  (void)unused;
  return 0;
}

static PLI_INT32 errors(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  s_vpi_value value;
  value.format = vpiIntVal;
  value.value.integer = unresolved;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  (void)unused;
  return 0;
}

/* $x_watch_dump("file", "label"): appends every watched bit that is unknown now or has
   been lost, as: label name bit unknown lost */
static PLI_INT32 dump(PLI_BYTE8 *unused) {
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  char *path = string_argument(arguments);
  char *label = path ? string_argument(arguments) : NULL;
  if (arguments && label)
    vpi_free_object(arguments);
  FILE *file = (path && label) ? fopen(path, "a") : NULL;
  if (!file) {
    vpi_printf("X_ERROR cannot write the dump %s\n", path ? path : "(none)");
    unresolved++;
    return 0;
  }
  for (int index = 0; index < watch_count; index++) {
    watch_t *watch = &watches[index];
    for (int bit = 0; bit < watch->size; bit++) {
      PLI_UINT32 flag = 1u << (bit % 32);
      if (!(watch->mask[bit / 32] & flag))
        continue;
      int unknown = !(watch->known[bit / 32] & flag);
      if (unknown || watch->lost[bit])
        fprintf(file, "%s %s %d %d %u\n", label, watch->name, bit, unknown, watch->lost[bit]);
    }
  }
  fclose(file);
  free(path);
  free(label);
  (void)unused;
  return 0;
}

static void add_task(const char *name, PLI_INT32 (*routine)(PLI_BYTE8 *)) {
  s_vpi_systf_data data;
  memset(&data, 0, sizeof(data));
  data.type = vpiSysTask;
  data.tfname = (PLI_BYTE8 *)name;
  data.calltf = routine;
  vpi_register_systf(&data);
}

static void add_function(const char *name, PLI_INT32 (*routine)(PLI_BYTE8 *)) {
  s_vpi_systf_data data;
  memset(&data, 0, sizeof(data));
  data.type = vpiSysFunc;
  data.sysfunctype = vpiIntFunc;
  data.tfname = (PLI_BYTE8 *)name;
  data.calltf = routine;
  vpi_register_systf(&data);
}

static void register_all(void) {
  add_task("$x_watch_signals", watch_signals);
  add_task("$x_watch_cells", watch_cells);
  add_task("$x_scramble", scramble);
  add_task("$x_force_outputs", force_task);
  add_task("$x_release_outputs", release_task);
  add_task("$x_watch_arm", arm);
  add_task("$x_watch_dump", dump);
  add_function("$x_watch_errors", errors);
}

void (*vlog_startup_routines[])(void) = {register_all, 0};
